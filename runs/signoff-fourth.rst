.. ============================================================================
.. signoff-fourth.rst : fourth whole sign-off, with the registered ACS gaps
.. ============================================================================

======================
Fourth whole sign-off
======================

1 Run
=====

Run ``signoff-fourth`` is ``signoff run signoff/tenonel_smc.toml --record
-j 4`` (signoff 1.6d), whole, in the modes func, shift and mbist at the
slow, typical and fast corners, alone on the machine. It read the final DEF
and GDS of run ``acs-gap`` (``make final THREADS=8`` from an empty build
folder, RTL of commit ``84565f7``, flow of commit ``e6f44bf``) and
signoff/pending of commit ``7407707``, in which the setup and hold rows are
gone. It took 76 minutes and ended in SIGNOFF OPEN: the two checks that
did not pass fail only on rows of signoff/pending.

::

   SIGNOFF OPEN tenonel_smc (not signed off): 27 passed; open: drc, sdc;
   not applicable: frozen, rebuilt, levels, faults, record

2 Checks
========

The table lists each check with its outcome.

.. table:: Outcome of signoff-fourth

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
   bench        PASS      16 of 16; 4.0 chips per chain per cycle
   rtl          PASS      7 of 7
   parasitics   PASS      3 of 3
   electrical   PASS      28 of 28
   corners      PASS      15 of 15
   slack        PASS      63 of 63; setup +0.110 ns, hold +0.074 ns
   coverage     PASS      3 of 3; 99.7% of lines, 99.3% of branches
   macros       PASS      15 of 15
   exceptions   PASS      3 of 3
   constrained  PASS      26 of 26
   clocks       PASS      33 of 33
   sdc          OPEN      29 of 31; trst_n input budget, pending
   power        PASS      5 of 5; 259.75 mW
   ir           PASS      2 of 2; VDD 1.54% (18.4 mV), VSS 0.96% (11.5 mV)
   routing      PASS      6 of 6
   gatesim      PASS      22 of 22
   drc          OPEN      3 of 4; TopMetal2 global density (TM2.c), pending
   mutants      PASS      2 of 2; 28 of 30 and 20 of 20 caught
   goals        PASS      4 of 4
   levels       N/A       no hardened block
   faults       N/A       no project fault is listed
   record       N/A       18 figures written to runs/signoff.csv
   ============ ========= ======================================================

3 Against signoff-third
=======================

Slack is closed in every mode and corner. The setup miss at the ACS metric
registers is gone with the registered branch-metric gaps, and the hold miss
at survivor bank 1's ``A_BIST_WEN`` is gone on the new layout (run record
``acs-gap.rst``). The worst paths are now an LLR bank read and a scan input.

::

   setup/func/slow_1p08V_125C: 0.11048 ns (at least 0),
   u_comb.g_bank[6].u_bank.u_macro/B_DOUT[20] to
   u_comb.g_bank[6].u_bank.b_dout[20]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C: 0.073804 ns (at least 0), scan_in[17] to
   u_comb.g_bank[4].u_bank.b_dout[18]$_DFF_PP0_/SCD

The table compares the figures that moved.

.. table:: signoff-third against signoff-fourth

   ============================ ================ ================
   Figure                       signoff-third    signoff-fourth
   ============================ ================ ================
   Checks passed                26               27
   Setup slack, slow (ns)       -0.067           +0.110
   Hold slack, fast (ns)        -0.052           +0.074
   Synthesized cells            93,092           94,311
   Power (mW)                   261.53           259.75
   IR drop, VDD                 1.55%            1.54%
   Wire length (um)             7,532,610        7,485,740
   ============================ ================ ================

The two mutants that survive are the same as before, and neither changes
any port (run record ``signoff-second.rst``):

::

   survivor 22 (all): rtl/smc_rs_decoder.sv:144: u_rs.u_input.word_valid
   stuck at 1 as the condition of 'if (word_valid) begin'
   survivor 23 (all): rtl/smc_comb_read.sv:45: u_comb.u_read.words_left is
   never reset

4 Open
======

Two rows of signoff/pending stay: the ``trst_n`` input budget, which the
locked limits do not give, and the TopMetal2 global density, which the
chip's grid meets since the block leaves TopMetal2 empty. The equivalence
of the RTL against the netlist (check ``rtl``) rests on 20,000 random
cycles at 252 of 57,597 compare points, in the noise-floor scaler, as
sign-off notes. The bench of this run has 11 runs. The run
``test=reset_read`` came later (run ``bench-reset-read``) and was not part
of it. Run ``gatesim-reset-read``, ``signoff run signoff/tenonel_smc.toml
--only gatesim -j 4`` afterwards on the same netlists with the bench
of commit ``6d241ca``, passes 24 of 24 items, the 12 runs on the
synthesized and on the final netlist. Coverage and mutants with the 12
runs, in the clean-clone CI run ``ci-2b46ac2``, read 99.7% of lines, 99.3%
of branches, and 28 of 30 and 20 of 20 caught, with the same two
survivors.
