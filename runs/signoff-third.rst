.. ============================================================================
.. signoff-third.rst : third whole sign-off, on the rectangle fill
.. ============================================================================

=====================
Third whole sign-off
=====================

1 Run
=====

Run ``signoff-third`` is ``signoff run signoff/tenonel_smc.toml --record
-j 4`` (signoff 1.6d), whole, in the modes func, shift and mbist at the
slow, typical and fast corners, alone on the machine. It read the final DEF
and GDS of ``make final THREADS=8`` at commit ``86a474c`` (RTL of commit
``d9f3c71``) and signoff/pending of commit ``42a41e1``. The layout is that
of run ``flow-early-read``, equal in every stage up to the fill, which is
that of run ``fill-rect``. It took 96 minutes and ended in SIGNOFF OPEN:
every check that did not pass fails only on rows of signoff/pending.

::

   SIGNOFF OPEN tenonel_smc (not signed off): 26 passed; open: drc, slack,
   sdc; not applicable: frozen, rebuilt, levels, faults, record

2 Checks
========

The table lists each check with its outcome.

.. table:: Outcome of signoff-third

   ============ ========= ======================================================
   Check        Result    Items and figures
   ============ ========= ======================================================
   lock         PASS      2 of 2
   design       PASS      14 of 14
   size         PASS      2 of 2
   structure    PASS      7 of 7
   placement    PASS      3 of 3
   equiv        PASS      6 of 6, final netlist against synthesis, scan_en at 0
   antenna      PASS      1 of 1
   grid         PASS      7 of 7
   crossings    PASS      11 of 11
   lvs          PASS      12 of 12; SRAMs as black boxes
   bench        PASS      16 of 16; 4.0 chips per chain per cycle
   rtl          PASS      7 of 7
   parasitics   PASS      3 of 3
   electrical   PASS      28 of 28
   corners      PASS      15 of 15
   slack        OPEN      59 of 63; setup -0.067 ns, hold -0.052 ns, pending
   coverage     PASS      3 of 3; 99.7% of lines, 99.3% of branches
   macros       PASS      15 of 15
   exceptions   PASS      3 of 3
   constrained  PASS      26 of 26
   clocks       PASS      33 of 33
   sdc          OPEN      29 of 31; trst_n input budget, pending
   power        PASS      5 of 5; 261.53 mW
   ir           PASS      2 of 2; VDD 1.55% (18.6 mV), VSS 0.95% (11.4 mV)
   routing      PASS      6 of 6
   gatesim      PASS      22 of 22
   drc          OPEN      3 of 4; TopMetal2 global density (TM2.c), pending
   mutants      PASS      2 of 2; 28 of 30 and 20 of 20 caught
   goals        PASS      4 of 4
   levels       N/A       no hardened block
   faults       N/A       no project fault is listed
   record       N/A       18 figures written to runs/signoff.csv
   ============ ========= ======================================================

3 Against signoff-second
========================

The 11,971 fill markers of ``signoff-second`` (rules M1Fil.a1 to M5Fil.b)
are gone, and drc is left with the TopMetal2 density rule alone, which the
chip's grid meets. The project's density check on the same GDS passes 20
of 20 items, with Metal2 at 38.2% of the die (30.4% in its emptiest
800 um window). Slack, IR drop, power, coverage and mutants read as in
``signoff-second``, since the routed design is the same.

::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]:
   25.00.' at (1354.56, 965.79) in tenonel_smc [open: ...]
   fail setup/func/slow_1p08V_125C: -0.066803 ns (at least 0),
   u_vit.u_metric.branch[2][0]$_DFFE_PP0P_/Q to
   u_vit.u_metric.g_state[28].u_acs.metric[0]$_DFF_PP0_/D; 6 of 37163
   endpoints miss, by 0.2916 ns in all
   fail hold/func/fast_1p32V_m40C: -0.051653 ns (at least 0),
   u_vit.g_bank[1].u_survivor.bist_wen_q$_DFF_PP0_/Q to
   u_vit.g_bank[1].u_survivor.g_64x64.u_macro/A_BIST_WEN; 10 of 37156
   endpoints miss, by 0.3175 ns in all

The trials on the routed design that cured the hold miss and cost setup
elsewhere are recorded in ``flow-fourth.rst``.
