.. ============================================================================
.. signoff-1.1d.rst : make signoff on the release 1.1 flow commit
.. ============================================================================

=========================================
Sign-off of the release 1.1 flow commit
=========================================

1 Run
=====

Run ``signoff-1.1d`` is ``make signoff`` with ``THREADS=8`` and
``SIGNOFF_JOBS=8`` in a clean checkout of commit ``3d97640``, the flow of
release 1.1. That commit differs from ``f95ccce`` (run ``signoff-1.1c``)
in the planted fault of ``make check-em-selftest`` and in the record of
run ``signoff-1.1c``. The checkout reused the build folder of run
``signoff-1.1c``, whose stages had been stamped from the same files, so
no flow stage was redone, and the layout is that of release 1.1. The
sign-off run was made without ``--record``, so its record check compares
its figures with runs/signoff.csv. The run took 101 minutes.

2 Results
=========

Every own check passed and failed on its planted fault, and sign-off gave
SIGNOFF PASS with 30 checks, the record check included. Each figure
equals that of run ``signoff-1.1c``.

::

   PASS  check-final    14 passed, 0 failed; planted fault found
   PASS  check-clock    6 passed, 0 failed; planted fault found
   PASS  check-cells    5 passed, 0 failed; planted fault found
   PASS  check-density  20 passed, 0 failed; planted fault found
   PASS  check-views    36 passed, 0 failed; planted fault found
   PASS  scan-shift     scan-shift: PASS, 20 passed, 0 failed, 4 s; planted fault found
   PASS  reset-check    reset-check-netlist: PASS, 14 passed, 0 failed, 0 s; planted fault found
   PASS  mbist-faults   mbist-faults-netlist: PASS, 41 passed, 0 failed, 141 s; planted fault found
   PASS  check-em       12 passed, 0 failed; planted fault found
   PASS  check-models   12 passed, 0 failed; planted fault found
   PASS  signoff        SIGNOFF PASS tenonel_smc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   11 passed, 0 failed

The self-test of ``make check-em`` reported:

::

   check-em-selftest: tap: FAIL taps names (274.24, 1915.10)
   check-em-selftest: current: FAIL Metal1 wires names (512.79, 313.74)
   check-em-selftest: row: FAIL rows matched names line 153313,
   check-em-selftest: every planted fault was found

The table gives the main figures.

.. table:: Figures of run signoff-1.1d

   ===================================== ==========================================
   Figure                                Value
   ===================================== ==========================================
   setup / hold                          +0.063284 / +0.070932 ns
   clock pin slew, typical               111.42 ps
   power over the peak window            304.66 mW
   drop VDD / VSS                        1.3974% / 1.0297%
   DRC                                   0 markers, 862 rules
   current density, Metal1 / TopVia1     80.4% / 86.4%, nothing over
   timing models                         0 of 302 ports over 10 ps in 6 scenes
   MBIST fault runs, final netlist       41 of 41
   ===================================== ==========================================

3 Not checked
=============

The run reused stages built from the same files and did not rebuild the
layout. ``make test`` ran separately on a clean clone of commit
``b15b5b8`` and passed in 1,547 s (run ``ci-b15b5b8``), with the flow's
ECO at setup +0.091 ns and hold +0.068 ns.
