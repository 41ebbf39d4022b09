.. ============================================================================
.. bench-signoff.rst : sign-off's bench, coverage and mutant checks on the RTL
.. ============================================================================

=========================
Bench, coverage, mutants
=========================

1 Run
=====

Run ``bench-signoff`` is ``signoff run signoff/tenonel_smc.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit ``f8fa0d2``. It took 12
minutes: the bench 197 s, coverage 202 s, mutants 722 s.

2 Results
=========

The table gives each check.

.. table:: Checks

   ========= ======== ===============================================================
   Check     Verdict  Figure
   ========= ======== ===============================================================
   lock      pass     2 of 2
   design    pass     14 of 14
   bench     pass     16 of 16 items, 11 runs; ``bench_chips_per_cycle`` = 4,
                      ``bench_cycles`` = 60,551
   coverage  pass     3 of 3 (11 points in constant code not counted)
   mutants   fail     all: 24 of 30 caught (80%, 85% needed); control: passed
   ========= ======== ===============================================================

The workload run gives the power window from 183,580 ns to 192,330 ns, in
which both decoders work on one long block while the rakes and the combiner
take the next frame.

3 Survivors
===========

The six survivors of the first draw are listed below as sign-off printed
them; each gets a better test.

::

   survivor 0: rtl/smc_rs_gf_inv.sv:19: 'value == forward' stuck at 0
   survivor 1: rtl/smc_rake.sv:400: u_rake1.difference[7] stuck at 1
   survivor 4: rtl/smc_rs_input.sv:69: '~hold' stuck at 1 in '~in_block & ~hold'
   survivor 22: rtl/smc_vit_acs.sv:29: u_vit.u_metric.g_state[41].u_acs.candidate1[2] stuck at 0
   survivor 23: rtl/smc_rs_decoder.sv:144: u_rs.u_input.word_valid stuck at 1
   survivor 30: rtl/smc_sync2.sv:13: u_mbist.u_start_sync.stage1 is never reset

Bit 7 of ``M_sys`` rarely moves a clamped 4-bit LLR at the bench's signal
levels, and one ACS candidate bit of one state rarely turns a decision; both
need cases with small metrics.
