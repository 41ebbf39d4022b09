.. ============================================================================
.. models-1.1.rst : timing models per mode and corner, checked
.. ============================================================================

==========================================
Timing models against flat timing
==========================================

1 Run
=====

Run ``models-1.1`` is ``make views THREADS=8`` with the final database
held as it was (``-o`` on the final GDS and the placed database), so that
only the views stage was redone, followed by ``make check-models
check-models-selftest check-views check-views-selftest`` with the views
held as well. It ran on the final database of the build folder, with the
flow of the working tree above commit ``c487647``. The views stage took
156 s, and 164 s when it was redone after changes to comments alone, with
the same results. The four checks took 44 s together, of which each flat
timing session took 4 or 5 s.

2 Cause
=======

The slow timing model of release 1.0 (run ``signoff-clean``) gave
``clk_core`` a ``minimum_period`` of 6.340 ns, over the 6.25 ns period,
where sign-off's setup slack on the same layout was +0.031 ns. A model's
``minimum_period`` is the period less the worst setup slack of the
clock's own register paths in the session that writes it. The views'
slow SPEF was the router's own extraction, which reads 4% more
capacitance than sign-off's, scaled by 1.12, so the model carried the
extra wire delay of the ACS array. The views now take OpenROAD's
extraction of the final DEF, the extractor that sign-off runs, and the
slow func model reads 6.2207 ns against sign-off's 6.2190 ns.

Two further errors showed once the models were timed against the flat
netlist. The func models' checks at ``rst_core_n`` and ``rst_axi_n`` had
the early clock insertion to the reset synchronizer taken off, while the
block's constraint for these pins (``set_max_delay`` of one period with
``-ignore_clock_latency``) leaves clock latency out, so the models read
0.78 to 1.90 ns more slack than the flat netlist. At 72 outputs per scene
the flat timing also credited more than 10 ps, up to 0.172 ns, for the
clock tree that the port path shares with its budget's reference
register, and a model cannot carry that credit.

3 Changes
=========

- The views stage writes six models, func and shift at the slow, typical
  and fast corners, each in a router session of its own with only that
  corner's libraries, from OpenROAD's SPEF and the mode's constraints
  without ``set_driving_cell``. Each carries the die area and the
  corner's leakage.
- The session that writes a func model also writes the early insertion
  to the register behind each reset pin, at zero slew on the clock port.
  Each row of the reset pins' setup tables becomes the first row (zero
  clock slew) with that insertion added back, so the check no longer
  depends on the clock's slew or latency.
- ``make check-models`` judges each port against the flat slack without
  clock reconvergence pessimism removal (OpenSTA's ``sta_crpr_enabled``
  at 0), and reports the credit per port and its largest value per
  scene. The ``minimum_period`` item stays on the flat run with credit.
- ``make signoff`` runs ``check-models`` and its selftest among the own
  checks.

4 Results
=========

The table compares the views of release 1.0 with those of this run.

.. table:: Views of signoff-clean against models-1.1

   ============================================= ===================== ======================
   Figure                                        signoff-clean         models-1.1
   ============================================= ===================== ======================
   Parasitics of the views                       router's extraction   OpenROAD's extraction
   Timing models                                 3, func only          6, func and shift
   clk_core minimum_period, slow func (ns)       6.340                 6.2207
   Sign-off's period less setup slack (ns)       6.2190                6.2190
   Liberty area (um2)                            4,427,535.492         5,232,882.010
   Leakage, slow / typ / fast (mW)               none                  0.137 / 0.048 / 0.134
   Reset pins, model less flat, slow (ns)        not compared          -0.0012 / -0.0013
   ============================================= ===================== ======================

Before the reset correction, the func models of this run read +1.9007
and +1.8569 ns more slack than the flat netlist at ``rst_core_n`` and
``rst_axi_n`` at the slow corner, +1.1953 and +1.1590 ns at the typical and
+0.7906 and +0.7815 ns at the fast corner. The insertion added back is
1.8390 and 1.8016 ns at the slow corner.

The check passes 12 of 12 items. The table gives each scene.

.. table:: check-models, run models-1.1

   ====== ====== ================== ============== =================== ====================
   Mode   Corner Ports over 10 ps   Largest gap    Largest credit (ns) minimum_period (ns)
   ====== ====== ================== ============== =================== ====================
   func   slow   0 of 302           -0.0046        0.1720              6.2207, flat 6.2206
   func   typ    0 of 302           -0.0038        0.1256              3.9032, flat 3.9032
   func   fast   0 of 302           -0.0033        0.0784              2.5958, flat 2.5958
   shift  slow   0 of 302           -0.0046        0.1720              6.2207, flat 6.2206
   shift  typ    0 of 302           -0.0038        0.1256              3.9032, flat 3.9032
   shift  fast   0 of 302           -0.0036        0.0784              2.5958, flat 2.5958
   ====== ====== ================== ============== =================== ====================

::

   PASS period func slow: model 6.2207 ns, flat 6.2206 ns (6.25 less +0.0294,
   u_vit.u_metric.g_state[7].u_acs.metric[1]$_DFF_PP0_/Q to
   u_vit.u_metric.g_state[3].u_acs.metric[13]$_DFF_PP0_/D), sign-off 6.2190 ns
   (6.25 less +0.031001)
   check-models-selftest: every planted fault was found (moved setup arc,
   capacitance times 10), 1 items failed
   check-views-selftest: every planted fault was found, 16 items failed

The selftest moved the setup arc of ``axi_araddr[10]`` to
``axi_araddr[11]`` and raised the capacitance of ``axi_araddr[2]`` tenfold
in a copy of the slow func model. ``check-views`` passes 36 of 36 items.

5 What failed or stayed open
============================

Chain 11 is a ``clk_axi`` chain, but the constraints time ``scan_in[11]``
and ``scan_out[11]`` against ``clk_core`` in shift, because
``all_fanout``, which picks a scan port's clock, is a command of neither
the router nor OpenROAD, and sign-off's own constraints as read show the
same. The models relate both ports to ``clk_axi`` from the chain's
registers and agree with the flat timing within 4 ps, so the models are
right and the constraints are not. A session of OpenROAD's
``write_timing_model`` on the final DEF was tried for the slow func and
shift models. It wrote single-value checks and no ``minimum_period``, and
its constraints put chain 11 on ``clk_core`` as well, so the models stay
with the router.

The reset correction adds the early insertion, the one that the model had
taken off. Adding the late insertion would have left the reset pins
pessimistic by the spread between the two, 0.19 ns at the slow corner.

Not compared: the models against sign-off's timer port by port (only the
slow func ``minimum_period`` is), the mbist mode, which has no model, and
any model at the chip. The ``clk_core`` clock-tree path figures of the
integration notes (Section 4.1) are still those of the release 1.0 models.
