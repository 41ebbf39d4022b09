.. ============================================================================
.. signoff-fifth.rst : fifth whole sign-off, global route by length
.. ============================================================================

=====================
Fifth whole sign-off
=====================

1 Run
=====

Run ``signoff-fifth`` is ``signoff run signoff/tenonel_smc.toml --record
-j 4`` (signoff 1.6d), whole, in the modes func, shift and mbist at the
slow, typical and fast corners. It read the final DEF and GDS of run
``untimed-route`` (RTL of commit ``84565f7``, flow of commit ``59779fa``),
the bench of commit ``6d241ca`` with all 12 runs, and signoff/pending of
commit ``7407707``. It took 72 minutes, beside one single-core KLayout
antenna run, and ended in SIGNOFF OPEN: the two checks that did not pass
fail only on rows of signoff/pending.

::

   SIGNOFF OPEN tenonel_smc (not signed off): 27 passed; open: drc, sdc;
   not applicable: frozen, rebuilt, levels, faults, record

2 Checks
========

The table lists each check with its outcome.

.. table:: Outcome of signoff-fifth

   ============ ========= ======================================================
   Check        Result    Items and figures
   ============ ========= ======================================================
   lock         PASS      2 of 2
   design       PASS      14 of 14
   size         PASS      2 of 2; 94,311 synthesized cells
   structure    PASS      7 of 7
   placement    PASS      3 of 3
   equiv        PASS      6 of 6, final netlist against synthesis, scan_en at 0
   antenna      PASS      1 of 1
   grid         PASS      7 of 7
   crossings    PASS      11 of 11
   lvs          PASS      12 of 12; SRAMs as black boxes
   bench        PASS      17 of 17; 4.0 chips per chain per cycle
   rtl          PASS      7 of 7
   parasitics   PASS      3 of 3
   electrical   PASS      28 of 28
   corners      PASS      15 of 15
   slack        PASS      63 of 63; setup +0.052 ns, hold +0.063 ns
   coverage     PASS      3 of 3; 99.7% of lines, 99.3% of branches
   macros       PASS      15 of 15
   exceptions   PASS      3 of 3
   constrained  PASS      26 of 26
   clocks       PASS      33 of 33
   sdc          OPEN      29 of 31; trst_n input budget, pending
   power        PASS      5 of 5; 255.37 mW
   ir           PASS      2 of 2; VDD 1.50% (18.0 mV), VSS 0.92% (11.1 mV)
   routing      PASS      6 of 6
   gatesim      PASS      24 of 24
   drc          OPEN      3 of 4; TopMetal2 global density (TM2.c), pending
   mutants      PASS      2 of 2; 28 of 30 and 20 of 20 caught
   goals        PASS      4 of 4
   levels       N/A       no hardened block
   faults       N/A       no project fault is listed
   record       N/A       18 figures written to runs/signoff.csv
   ============ ========= ======================================================

3 Against signoff-fourth
========================

The verdict and the open items are those of run ``signoff-fourth``. Slack
stays closed in every mode and corner on the layout whose global route
after the clock tree has no overflow (run record ``untimed-route.rst``).
The worst setup path is now inside the ACS array, and the worst hold path
a scan input of survivor bank 0's write register.

::

   setup/func/slow_1p08V_125C: 0.052311 ns (at least 0),
   u_vit.u_metric.g_state[7].u_acs.metric[1]$_DFF_PP0_/Q to
   u_vit.u_metric.g_state[3].u_acs.metric[13]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C: 0.063141 ns (at least 0),
   u_vit.u_metric.g_state[7].u_acs.metric[1]$_DFF_PP0_/Q to
   u_vit.g_bank[0].u_survivor.din_q[33]$_DFF_PP0_/SCD

The table compares the figures that moved.

.. table:: signoff-fourth against signoff-fifth

   ============================ ================ ================
   Figure                       signoff-fourth   signoff-fifth
   ============================ ================ ================
   Checks passed                27               27
   Bench items                  16 (11 runs)     17 (12 runs)
   Gate-level items             22               24
   Setup slack, slow (ns)       +0.110           +0.052
   Hold slack, fast (ns)        +0.074           +0.063
   Power (mW)                   259.75           255.37
   IR drop, VDD / VSS           1.54% / 0.96%    1.50% / 0.92%
   Wire length (um)             7,485,740        7,474,946
   Cell area (um2)              2,167,170        2,165,040
   ============================ ================ ================

Coverage (99.7% of lines, 99.3% of branches) and the mutant draw (28 of 30
and 20 of 20 caught) read as before, with the same two survivors, neither
of which changes any port (run record ``signoff-second.rst``).
