.. ============================================================================
.. release-1.1.rst : release run of Tenonel-SMC 1.1
.. ============================================================================

=====================
Release 1.1 sign-off
=====================

1 Run
=====

Run ``release-1.1`` is ``signoff run signoff/tenonel_smc.toml --release
-j 8`` (signoff 1.6d) in a clean checkout of commit ``3d97640``, on the
final DEF and GDS of run ``signoff-1.1c``. Commit ``3d97640`` holds the
design and flow of ``f95ccce``, the record of run ``signoff-1.1c``
(runs/signoff.csv) and the corrected self-test of ``make check-em``, so
the layout is the one that run signed off. A release run holds every check
to its bar with nothing open, compares the lock and the record, and leaves
out the kit's extra DRC rules, as sign-off does for a design of over
10,000 cells. It took 36 minutes and ended in SIGNOFF PASS.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  slack        63 of 63 items passed, 495 s
   PASS  clocks       33 of 33 items passed, 922 s
   PASS  sdc          31 of 31 items passed, 923 s
   PASS  bench        17 of 17 items passed, 1313 s
   PASS  power        5 of 5 items passed, 1710 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  gatesim      24 of 24 items passed, 1790 s
   PASS  ir           2 of 2 items passed, 2045 s
   PASS  lvs          12 of 12 items passed, 2063 s
   PASS  rtl          7 of 7 items passed, 2142 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tenonel_smc: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Figures
=========

Every figure equals that of run ``signoff-1.1c``, and the record check
finds all 20 within 2% of runs/signoff.csv. The table gives the main ones.

.. table:: Figures of release-1.1

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   setup, slow, func and mbist    +0.063284 ns
   hold, fast, every mode         +0.070932 ns
   power over the peak window     304.66 mW
   IR drop, VDD / VSS             1.3974% (16.8 mV) / 1.0297% (12.4 mV)
   DRC                            0 markers, 590 rules of the main deck
   die area, aspect               5,232,882 um2, 1.4025
   bench chips per cycle          4.0
   ============================== ==========================================

3 Not checked
=============

The kit's extra DRC rules are not run at a release of this size; run
``signoff-1.1c`` ran them (862 rules in all) on the same GDS and found
nothing. The project's own checks are not part of this run. They passed
in run ``signoff-1.1c`` on the same layout, with the exception that its
record gives: the self-test of ``make check-em`` missed one planted
fault, and after the correction of commit ``3d97640`` it finds all three
on that layout.
