.. ============================================================================
.. acs-gap.rst : registered ACS gaps, east-band limit and placement slew
.. ============================================================================

=========================================
Registered ACS gaps and the east band
=========================================

1 Runs
======

Run ``acs-gap`` is ``make final THREADS=8`` from an empty build folder,
followed by ``make views``, ``make grt timing check check-selftest`` and
``make early``, on the RTL of commit ``84565f7`` and the flow of commit
``e6f44bf``. Run ``acs-gap-slack`` is ``signoff run signoff/tenonel_smc.toml
--only slack,electrical -j 4`` on its final DEF, with the pending rows of
commit ``738c560``. Run ``survivor-clock-buffer`` is the same flow at 4
threads with one buffer beside each survivor macro's clock pins, stopped
after the ECO stage.

2 Cause
=======

The third whole sign-off (run ``signoff-third``) missed setup by -0.067 ns
from the branch-metric registers to the ACS metric registers, because the
compare waited for both candidates' sums. Global route after placement
overflowed on 8 gcell edges in the rows east of the survivor banks (run
``east-band``), and a density limit on those rows had cost 0.03 ns of
placed setup.

3 Changes
=========

- The ACS compare takes the sign of ``PM[x0] - PM[x1] + (bm0 - bm1)``, and
  the gap ``bm0 - bm1`` is registered with the branch metrics (four gaps
  for K=7, four for K=3). The sum equals the candidates' 14-bit difference,
  so the decisions are unchanged. The bench passes 16 of 16 items at 4.0
  chips per cycle on it (``signoff run --only lock,design,bench``), and synthesis grows from 93,107 to 94,326 cells.
- The rows east of the survivor banks get a density limit of 55% before
  the incremental placement, as in ``east-band``.
- Design repair at placement keeps the same slew margin as after the clock
  tree, and runs again after setup repair. Without it, a net from
  ``u_comb.modify[3]`` to the LLR banks' write-enable registers was left on
  one driver with 2.6 ns of slew, and placed setup read -0.806 ns.
- The outline is fixed at its RTL-freeze size of 2,709.12 x 1,931.58 um,
  since it is frozen with the RTL and the gaps' cells would otherwise have
  grown it.

4 Results
=========

The table compares run ``acs-gap`` with the layout of ``signoff-third``
(run ``flow-early-read``).

.. table:: Run acs-gap against flow-early-read

   ===================================== ================ ================
   Figure                                flow-early-read  acs-gap
   ===================================== ================ ================
   Synthesized cells                     93,107           94,326
   Placed instances                      102,894          107,246
   Starting utilization                  62.1%            62.5%
   Placed setup WNS, func / mbist (ns)   -0.288           -0.279
   Placed setup TNS, func (ns)           -3.867           -1.975
   Placed setup WNS, shift (ns)          +4.429           +4.420
   Overflow after placement (edges)      8                0
   Overflow after the clock tree         4, 1 repaired    1, 1 repaired
   Flow setup / hold after the ECO (ns)  +0.030 / +0.079  +0.123 / +0.085
   Router and antenna violations         0 and 0          0 and 0
   Sign-off setup, slow corner (ns)      -0.067           +0.110
   Sign-off hold, fast corner (ns)       -0.052           +0.074
   ===================================== ================ ================

The placed worst path is a reset recovery from ``u_core_reset.stage2`` to
the accumulators of ``u_rake0.g_finger[2]`` (-0.279 ns, ideal clocks). In
the clk_core group the worst is -0.05 ns at ``u_rake1.g_finger[1]``, and
the ACS registers have at least +0.03 ns. Sign-off's worst setup is now an
LLR bank read, and its worst hold a scan input, in every mode.

::

   setup/func/slow_1p08V_125C: 0.11048 ns (at least 0),
   u_comb.g_bank[6].u_bank.u_macro/B_DOUT[20] to
   u_comb.g_bank[6].u_bank.b_dout[20]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C: 0.073804 ns (at least 0), scan_in[17] to
   u_comb.g_bank[4].u_bank.b_dout[18]$_DFF_PP0_/SCD

The hold miss into survivor bank 1's ``A_BIST_WEN`` is gone at sign-off
(bank 2's macro is the closest survivor endpoint, at +0.081 ns) without a
change aimed at it. The flow's extraction still leaves out the vias'
resistance, so the flow keeps no more hold margin at the SRAM pins than
before. The four slack rows of signoff/pending were removed, since nothing
failed under them.

The project's own checks on the routed database and the GDS (``make
checks THREADS=8``) pass 6 of 6 clock items, 5 of 5 cell items and 20 of 20
density items. The floorplan and scan check passes 14 of 14 items, and its
planted faults are all found.

::

   PASS insertion clk_core: 17286 sinks (46 macro pins), latest 2.201 ns
   PASS decap share: 31484 cells, 306810 um2 over 3395361 um2 of rows, 9.04%
   PASS spare count: 1344 spare gates and flip-flops in 96 groups, 1.20%
   PASS spare reach: worst distance from a cell to its nearest group 166.1 um
   PASS Metal2 global: 38.3% of the die, allowed 35 to 60%

5 What failed or stayed open
============================

After the clock tree, global route leaves 1 gcell edge 1 track over its
adjusted capacity (a vertical edge at 1,677.6, 1,224.0 um, and after
repair a horizontal one at 1,972.8, 720.0 um). The router reports free tracks on that edge, and
detailed routing ends with 0 violations, but the target of no overflow is
not met there.

Run ``survivor-clock-buffer`` did worse and was not kept. Its buffers made
the macros' clock later, hold repair then started from -0.610 ns at bank 1,
and the delay cells that it placed near the banks left 347 router
violations after detailed routing and 1,142 after the ECO stage, with the
flow's setup at -0.328 ns and hold at -0.119 ns.
