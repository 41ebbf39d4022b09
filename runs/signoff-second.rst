.. ============================================================================
.. signoff-second.rst : the second whole sign-off run, RTL freeze
.. ============================================================================

======================
Second whole sign-off
======================

1 Run
=====

Run ``signoff-second`` is ``signoff run signoff/tenonel_smc.toml --record
-j 4`` (signoff 1.6d), whole, in the modes func, shift and mbist at the
slow, typical and fast corners, on the final DEF and GDS of run
``flow-early-read`` (RTL of commit ``d9f3c71``, flow of commit ``0830138``,
signoff/pending of commit ``89907ed``). It took 91 minutes and ended
in SIGNOFF FAIL. A first start on the same layout, at 8 jobs beside two flow
runs, was stopped by the machine's out-of-memory killer after 29 minutes,
before drc and mutants had ended; none of its figures are used.

2 Checks
========

.. table:: Outcome of signoff-second

   ============ ========= ======================================================
   Check        Result    Items and figures
   ============ ========= ======================================================
   lock         PASS      2 of 2; the limits equal the locked ones
   design       PASS      14 of 14
   size         PASS      2 of 2; 93,092 cells
   structure    PASS      7 of 7; the 7 unread inputs are listed with reasons
   antenna      PASS      1 of 1
   equiv        PASS      6 of 6, final netlist against synthesis, scan_en at 0
   crossings    PASS      11 of 11
   placement    PASS      3 of 3
   grid         PASS      7 of 7
   bench        PASS      16 of 16; 4.0 chips per chain per cycle
   lvs          PASS      12 of 12; SRAMs as black boxes
   power        PASS      5 of 5; 261.53 mW
   parasitics   PASS      3 of 3
   electrical   PASS      28 of 28
   corners      PASS      15 of 15
   slack        OPEN      59 of 63; setup -0.067 ns, hold -0.052 ns, pending
   exceptions   PASS      3 of 3
   constrained  PASS      26 of 26
   clocks       PASS      33 of 33
   sdc          OPEN      29 of 31; trst_n input budget, pending
   ir           PASS      2 of 2; VDD 1.55% (18.6 mV), VSS 0.95% (11.4 mV)
   coverage     PASS      3 of 3; 99.7% of lines, 99.3% of branches
   routing      PASS      6 of 6
   macros       PASS      15 of 15
   gatesim      PASS      22 of 22
   rtl          PASS      7 of 7
   drc          FAIL      3 of 13; fill width and space on Metal1 to Metal5,
                          TopMetal2 global density (TM2.c)
   mutants      PASS      2 of 2; 28 of 30 and 20 of 20 caught
   goals        PASS      4 of 4
   levels       N/A       no hardened block
   faults       N/A       no project fault is listed
   record       N/A       18 figures written to runs/signoff.csv
   ============ ========= ======================================================

3 Misses
========

DRC finds fill pieces narrower than 1.0 um and closer than 0.42 um on
every metal layer of the block, worst on Metal3 (6,065 and 681). Many lie on
the column at x 1,353 to 1,354 um, the seam between two fill tiles. The
TopMetal2 global density rule (25%) fails because the block leaves that
layer to the chip's grid. All ten rules now stand in signoff/pending with
their figures; the run itself read the pending file of commit ``89907ed``,
which did not yet list them.

Setup at the slow corner misses by 0.067 ns in func and mbist, at 6
endpoints of the Viterbi decoder's ACS array::

   Startpoint: u_vit.u_metric.branch[2][0]$_DFFE_PP0P_
   Endpoint:   u_vit.u_metric.g_state[28].u_acs.metric[0]$_DFF_PP0_
   data arrival time     7.9159
   data required time    7.8491   (library setup 0.3687, uncertainty 0.19)
   launch clock 2.2287 ns, capture clock 2.1052 ns after the edge

Hold at the fast corner misses by 0.052 ns in func and mbist, at 10
endpoints, each a BIST input of a survivor bank::

   Startpoint: u_vit.g_bank[1].u_survivor.bist_wen_q$_DFF_PP0_
   Endpoint:   u_vit.g_bank[1].u_survivor.g_64x64.u_macro/A_BIST_WEN
   clock at A_BIST_CLK   0.9543 ns, slew 0.2932 ns (wire 0.1158 ns)
   library hold time     0.3845
   data arrival time     1.3185

The flow's own timer reads setup WNS +0.030 ns over the whole design and
+0.09 ns on the hold path. It sees the macro's clock pin at a slew of
0.17 ns and a hold time of 0.28 ns, where sign-off's extraction gives
0.29 ns and 0.38 ns, so the flow's repair leaves both paths. The sdc check stays open on the ``trst_n`` rows,
whose reason is a gap in the locked limits.

4 Not run or not judged
=======================

The configuration names no ``[frozen]`` database and no ``[[rebuilt]]``
view, so those checks did not apply. The rtl check rests 244 of 56,598
compare points, in the noise-floor scalers' partial products, on 20,000
random cycles rather than a proof; equiv proved all of them against the
synthesized netlist. LVS treats the three SRAM masters as black boxes.

The mutant draw left survivors 23 (the RS decoder's result buffer select,
``rtl/smc_rs_decoder.sv`` line 144, loaded while idle) and 24 (the LLR
reader's ``words_left`` without a reset, ``rtl/smc_comb_read.sv`` line 45).
Formal checks of each unit, run with sby outside the repository, showed
that neither changes any output: ``words_left`` is reloaded by every start
before it is read, and the select is equal to the design's in every cycle
in which it is used. No bench run can catch them. The same study found a
gap in the bench: the core is reset only while the LLR reader is idle.
