.. ============================================================================
.. release-1.3.rst : release run of release 1.3
.. ============================================================================

==========================
Release run of release 1.3
==========================

1 Run
=====

Run ``release-1.3`` is ``signoff run signoff/tenonel_smc.toml --release
-j 8 --out build/signoff_release`` on the layout of run ``signoff-1.3b``,
in the same checkout, with the record of that run (commit ``9bd9259``).
It took 72 minutes.

2 Results
=========

The release bars passed: SIGNOFF PASS with 31 checks, ``frozen``,
``rebuilt`` and ``levels`` not applicable.

::

   PASS  slack        63 of 63 items passed, 804 s
   PASS  bench        17 of 17 items passed, 986 s
   PASS  lvs          12 of 12 items passed, 2451 s
   PASS  gatesim      24 of 24 items passed, 3100 s
   PASS  drc          3 of 3 items passed, 3539 s
   PASS  ir           2 of 2 items passed, 3597 s
   PASS  mutants      2 of 2 items passed, 3626 s
   PASS  rtl          7 of 7 items passed, 3787 s
   PASS  faults       3 of 3 items passed, 515 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=318 period_ns=6.25 setup_slack_ns=0.061436 hold_slack_ns=0.035878 ...
   SIGNOFF PASS tenonel_smc: 31 passed; not applicable: frozen, rebuilt, levels

Every recorded figure equals that of run ``signoff-1.3b``. The release
run's DRC ran the 590 rules of the kit's main deck, with 0 markers, and
left out the extra rules, as sign-off does for a release of over 10,000
cells; run ``signoff-1.3b`` ran all of them on the same GDS, also with 0
markers. Its equivalence of the RTL rests 1,053 of 65,438 compare points,
those of the descriptor queue's entries among them, on 20,000 random
cycles, as run ``signoff-1.3b`` rests 1,041 of 64,859.

3 Open
======

The three own-check misses of run ``signoff-1.3b`` stand in
``signoff/pending``: the starting utilization, the clk_axi balance and the
Metal1 followpin current. Sign-off does not read those rows, whose keys
are the project's own, and passed with them listed.
