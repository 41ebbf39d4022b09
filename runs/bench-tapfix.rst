.. ============================================================================
.. bench-tapfix.rst : TAP survivors and dropped-frame cases
.. ============================================================================

=================================
TAP survivors and dropped frames
=================================

1 Run
=====

Run ``bench-tapfix`` is ``signoff run signoff/tenonel_smc.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit ``b1d4654``, after new
checks for two survivors of the sign-off run of commit ``c4dea24`` and for
inputs that the bench had not made. The RTL is unchanged, so the draw is the
same.

2 Cause and fix
===============

The table lists the new checks. Each was seen to fail on a scratch copy of
the RTL with the change in the last column, and to pass on the real RTL.

.. table:: New checks

   ========= ===================================================== =============================================
   Run       Check                                                 Change that fails it
   ========= ===================================================== =============================================
   mbist     MBIST_CTRL captured on the path Update-DR,            survivor 90, ``mbist_request & ~view_ack``
             Select-DR-Scan, Capture-DR after a start reads BUSY   stuck at 0 in the TAP's BUSY
   mbist     a start on the first ``tck`` edge after a run can     a start while BUSY raises the request
             have set MBIST_DONE is dropped, and STATUS keeps
             MBIST_BUSY low for 6,000 cycles
   mbist     a start in the first scan after ``tck`` resumes       ``start_pending`` never set
             finds the acknowledge high, waits as pending and
             gives a further run
   overflow  case short, five frames of 61, 40 and 1 symbols,      the combiner's test of ``N`` below 62
             each one marker byte, FRAMES_DROPPED 5, with six      removed
             decoded frames around them
   ========= ===================================================== =============================================

The messages on the changed copies were::

   MBIST_CTRL captured no BUSY two tck edges after the start
   a run followed the start dropped while BUSY (STATUS 00060610, 8 cycles after the second run)
   MBIST busy after a start that found the acknowledge high: STATUS reads 00060620, expected 00000010 under mask 00000010
   byte 1 (frame 1): got 5c last 1 error 0, expected 00 last 1 error 1

A start while BUSY in the middle of a run gives no port effect if it is not
dropped, because the controller is not armed until the run ends. The check
therefore places the start on the first ``tck`` edge after the request time
plus 5,146 cycles, the longest run of Interface, Section 7.1.

Survivor 27 leaves the first stage of the synchronizer of fail bit 9 (vector
bit 12) without the TAP reset. No port sees it. The stage samples its input
on every ``tck`` edge, so it differs from the original only during the TAP
reset and up to the first edge after it, and its output reaches the view
only through a vector that two successive edges agree on. Such a vector
holds no done bit, so the fail bits read 0 in both designs. In the bench the
input is 0 in every case, as no macro fails. A Capture-DR of MBIST_STATUS
comes more than three edges after the reset in any case, since the reset
selects IDCODE.

The proof of ``make mutant-proof`` does not fit this mutant. The checker was
run on ``smc_tap`` with ``tck`` and ``trst_n`` as clock and reset, every
input free, from a patched copy. It ended with no answer after 230 s ("no
relation between the registers was found"), and a planted mutant that drops
the reset of the done bit's first stage also ended with no answer after
174 s. Survivor 27 is not added to ``flow/mutants/cases.tsv`` and stays a
survivor of sign-off.

3 Coverage
==========

Sign-off's report for commit ``c4dea24`` lists no uncovered line or branch
in the combiner, the descriptor queue, the LLR reader, the TAP or the MBIST
controller. The queue's index wrap and its marker paths were reached once
each, all in the overflow run, and no case had a frame below 62 symbols, a
test that line coverage cannot see. The seven points left are outside these
units.

4 Results
=========

All five checks passed. Survivor 90 is caught, and survivors 22, 23 and 27
remain, the first two proved equal by ``make mutant-proof``.

.. table:: Before and after

   ======================= ================= =================
   Figure                  c4dea24           bench-tapfix
   ======================= ================= =================
   mutants, all modules    27 of 30          27 of 30
   mutants, control        19 of 20          20 of 20
   coverage, lines         2,195 of 2,201    2,196 of 2,201
   coverage, branches      978 of 985        979 of 985
   bench, 12 runs          17 of 17 items    17 of 17 items
   mbist run, cycles       38,801            57,241
   overflow run, cycles    106,581           117,731
   longest run, wall time  4.8 s             4.8 s
   ======================= ================= =================

The new run covers line 142 of the noise floor's reciprocal table. The six
points left are the reciprocal table's entry 56, the counter's saturation,
the RS decoder's default state, two else branches of the byte output and one
arm of the Viterbi output queue. The checks of the pending and dropped starts
lean on the latencies of Interface, Section 7.1, at a ``tck`` period of
50 ns, and were not repeated at other ``tck`` phases or periods.
