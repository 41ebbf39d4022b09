.. ============================================================================
.. bench-mutfix.rst : mutant survivors answered with better tests
.. ============================================================================

=========================
Mutant survivors answered
=========================

1 Run
=====

Run ``bench-mutfix`` repeats ``signoff run signoff/tenonel_smc.toml --only
lock,design,bench,coverage,mutants -j 4`` after new cases for the six
survivors of run ``bench-signoff``. The RTL is unchanged, so the draw is the
same.

2 Cause and fix
===============

Five survivors needed inputs that the first cases never made.

.. table:: Survivors and the cases that catch them

   ==== ============================================ ========= ==================================================
   No.  Mutant                                       Run       New input
   ==== ============================================ ========= ==================================================
   0    GF(64) inverse, one table entry              rs        19 codewords whose Forney divisors take all 63
                                                               nonzero values
   1    bit 7 of chain 1's M_sys stuck at 1          rs        a weak-signal frame with small rake sums
   4    hold term of the RS input's ready            overflow  a block one RS symbol short just before a
                                                               dropped frame
   22   one candidate bit of state 41's ACS          rs        zero chips before each step into state 41
   30   MBIST start synchronizer without reset       mbist     a start request raised during a core reset,
                                                               then a frame two cycles after it
   23   RS result buffer loaded in idle cycles       none      survives; a scratch k-induction proof of the
                                                               decoder and byte output shows no port effect
   ==== ============================================ ========= ==================================================

3 Results
=========

.. table:: Before and after

   ======================= ================= =================
   Figure                  bench-signoff     bench-mutfix
   ======================= ================= =================
   mutants, all modules    24 of 30          29 of 30
   mutants, control        passed            20 of 20
   coverage, lines         99.7%             99.7%
   coverage, branches      99.3%             99.3%
   bench, 11 runs          16 of 16 items    16 of 16 items
   bench wall time         about 5.5 s       about 8.7 s
   ======================= ================= =================

The first repeat failed only because the pending row for the mutants still
stood while nothing failed under it; the row was removed. Survivor 23 was not
decided by sign-off's own prover, so it still counts as a survivor.
