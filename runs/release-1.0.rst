.. ============================================================================
.. release-1.0.rst : release run of Tenonel-SMC 1.0
.. ============================================================================

=====================
Release 1.0 sign-off
=====================

1 Run
=====

Run ``release-1.0`` is ``signoff run signoff/tenonel_smc.toml --release
-j 4`` (signoff 1.6d) in the project tree at commit ``5e2d2ac``, on the
final DEF and GDS that ``make signoff`` rebuilt from a clean checkout of
commit ``13ba155`` in run ``signoff-clean``. Commit ``5e2d2ac`` adds only
that run's record (runs/signoff.csv) to ``13ba155``'s design and flow. A
release run holds every check to its bar with nothing open, compares the
lock and the record, and leaves out the kit's extra DRC rules, as sign-off
does for a design of over 10,000 cells. It took 51 minutes and ended in
SIGNOFF PASS.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 828 s
   PASS  power        5 of 5 items passed, 1924 s
   PASS  ir           2 of 2 items passed, 2212 s
   PASS  drc          3 of 3 items passed, 2939 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tenonel_smc: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Figures
=========

Every figure equals that of run ``signoff-clean``, and the record check
finds all 20 within 2% of runs/signoff.csv. The table gives the main ones.

.. table:: Figures of release-1.0

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   setup, slow, func and mbist    +0.031 ns
   hold, fast, every mode         +0.062 ns
   power over the peak window     291.64 mW
   IR drop, VDD / VSS             1.56% (18.8 mV) / 0.96% (11.5 mV)
   DRC                            0 markers, 590 rules of the main deck
   die area, aspect               5,232,882 um2, 1.4025
   bench chips per cycle          4.0
   ============================== ==========================================

3 Not checked
=============

The kit's extra DRC rules are not run at a release of this size; run
``signoff-clean`` ran them (862 rules in all) on the same GDS and found
nothing. The own checks of ``make signoff`` are not part of this run and
passed in run ``signoff-clean`` on the same layout.
