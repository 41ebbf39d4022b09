.. ============================================================================
.. release-1.2.rst : release run of release 1.2
.. ============================================================================

==========================
Release run of release 1.2
==========================

1 Run
=====

Run ``release-1.2`` is ``signoff run signoff/tenonel_smc-eco.toml
--release -j 8 --out build/signoff_release`` on the layout of run
``signoff-1.2``, in the same checkout of commit ``d0fc126`` with the record
of that run, which commit ``b86b6e2`` holds. Its own output folder keeps
the IR solution of run ``signoff-1.2`` for ``make check-em``.

2 Results
=========

The release bars passed: SIGNOFF PASS with 32 checks, ``rebuilt`` and
``levels`` not applicable, in 37 minutes.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 584 s
   PASS  slack        63 of 63 items passed, 780 s
   PASS  ir           2 of 2 items passed, 1623 s
   PASS  drc          3 of 3 items passed, 1834 s
   PASS  faults       4 of 4 items passed, 303 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=304.67 period_ns=6.25 setup_slack_ns=0.063284 hold_slack_ns=0.070932 ...
   SIGNOFF PASS tenonel_smc-eco: 32 passed; not applicable: rebuilt, levels

Every figure lies within the record of run ``signoff-1.2``, and the
``[frozen]`` figures are those of that run: 0 cells added, removed,
resized or moved, and 9 nets rerouted. The release run's DRC ran the 590
rules of the kit's main deck, 0 markers; run ``signoff-1.2`` ran all 862
rules on the same GDS, also with 0 markers.
