.. ============================================================================
.. signoff-first.rst : the first whole sign-off run, on the backend-full GDS
.. ============================================================================

=====================
First whole sign-off
=====================

1 Run
=====

Run ``signoff-first`` is ``signoff run signoff/tenonel_smc.toml`` (signoff
1.6d), whole, in the modes func, shift and mbist at the slow and fast
corners, on the final DEF and GDS of run ``backend-full``. It took 86
minutes and ended in SIGNOFF FAIL. It ran without ``--record``, so the
sign-off table has no row of it; its report folder was lost with the
machine that ran it, and the figures below are those read from its report
before then.

2 Checks that passed
====================

lock, design, bench, coverage, mutants, gatesim (22 items), size, equiv,
rtl, crossings, placement, macros, grid, routing, antenna, power (258.3 mW
at the typical corner, 100% of nets annotated), lvs, corners, parasitics,
clocks, constrained, exceptions and goals.

3 Checks that failed
====================

.. table:: Failures of signoff-first

   ============ ======================================================= ================================
   Check        Figure                                                  Cause and answer
   ============ ======================================================= ================================
   structure    7 unread inputs: axi_araddr[1:0], axi_awaddr[1:0],      Ignored by the interface; listed
                axi_wdata[15], [30], [31]                               with their reasons
   ir           VDD 3.33% (39.9 mV at 39, 918 um), VSS 2.18%;           6 um ring between taps 1,055 um
                limit 1.6%                                              apart; ring and straps widened
   drc          fill width and space: AFil.a1, M1Fil.a1 to M5Fil.a1,    Fill slivers; fill pieces kept
                M1Fil.b to M5Fil.b, TM1Fil.a, TM1Fil.b                  to each layer's least width
   slack        setup func and mbist slow -0.080 ns, TNS -0.193 ns,     8-way read mux and adder ahead
                5 endpoints, u_comb.symbol_word[10] to                  of a net to all 8 banks; each
                u_comb.g_bank[0].u_bank.a_din_q[7]                      bank now adds its own word
   electrical   75 ports meet logic with no buffer                      Port buffers at placement
   sdc          input_delay func and mbist: trst_n                      Pending, ``limit:`` row
   record       no row in the sign-off table                            Next whole run with --record
   ============ ======================================================= ================================

The flow's own timer read +0.060 ns of setup on the same path group after
the ECO stage (run ``backend-full``), against sign-off's -0.080 ns.
