.. ============================================================================
.. signoff-1.3b.rst : whole sign-off of release 1.3
.. ============================================================================

==================================
Sign-off of release 1.3, complete
==================================

1 Run
=====

Run ``signoff-1.3b`` is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean checkout of commit ``29b0a54``, whose
sources and flow equal those of commit ``de9c206``. Its build folder is
that of run ``signoff-1.3``. ``make THREADS=8`` first redid the floorplan
and ECO stages, whose stamps did not match this checkout, with the same
result (ECO setup +0.060 ns, hold +0.020 ns, 0 router violations). Every
later stage was taken as built, since the stamps hash their inputs'
content and the redone databases equal the earlier ones. The run took 165
minutes, with the own checks beside ``signoff run`` and nothing else on
the machine. Sign-off wrote 18 figures to ``runs/signoff.csv``.

2 Results
=========

Sign-off gave SIGNOFF PASS with 30 checks passed and ``frozen``,
``rebuilt``, ``levels`` and ``record`` not applicable. Its lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  antenna      1 of 1 items passed, 219 s
   PASS  crossings    10 of 10 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 997 s
   PASS  electrical   28 of 28 items passed, 1028 s
   PASS  bench        17 of 17 items passed, 1035 s
   PASS  corners      15 of 15 items passed, 1101 s
   PASS  slack        63 of 63 items passed, 1111 s
   PASS  coverage     3 of 3 items passed, 1130 s
   PASS  macros       15 of 15 items passed, 1253 s
   PASS  exceptions   3 of 3 items passed, 1653 s
   PASS  constrained  26 of 26 items passed, 1655 s
   PASS  clocks       33 of 33 items passed, 1656 s
   PASS  sdc          31 of 31 items passed, 1656 s
   PASS  lvs          12 of 12 items passed, 2505 s
   PASS  power        5 of 5 items passed, 2577 s
   PASS  gatesim      24 of 24 items passed, 3239 s
   PASS  ir           2 of 2 items passed, 3402 s
   PASS  routing      6 of 6 items passed, 3601 s
   PASS  rtl          7 of 7 items passed, 4202 s
   PASS  mutants      2 of 2 items passed, 4214 s
   PASS  drc          3 of 3 items passed, 8668 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 731 s
   SIGNOFF PASS tenonel_smc: 30 passed; not applicable: frozen, rebuilt, levels, record

The main figures of its report are given in the table below.

.. table:: Figures of run signoff-1.3b

   ====================================== ==============================================
   Figure                                 Value
   ====================================== ==============================================
   Setup slack, func and mbist, slow      +0.061 ns
   Setup slack, shift, slow               +3.842 ns
   Hold slack, every mode, fast           +0.036 ns
   Clock slew, latency, skew              83.4 ps, 1.999 ns, 0.251 ns
   Power of the peak window, typical      318.0 mW (clock 55.0, sequential 211.6,
                                          combinational 33.9, macros 17.5)
   Energy over the 8,750 ns window        2,782.5 nJ
   Static IR drop                         VDD 1.584%, VSS 1.145% (limit 1.6%)
   Lines, branches                        99.8%, 99.4%
   Mutants, all / control                 27 of 30 / 20 of 20
   Planted faults                         3 of 3 caught
   Synthesized cells, registers           105,638, 20,328
   Placed cells, utilization              129,704, 72.5%
   Wire length, vias                      8.03 m, 1,097,286
   DRC, router violations                 0, 0
   ====================================== ==============================================

The three surviving mutants are those of run ``bench-tapfix``: 22 and 23,
which ``mutant-proof`` shows equivalent, and 27, the TAP status
synchronizer's first stage without reset, which reaches no port by
reasoning and whose unit proof ended undecided.

3 Own checks
============

::

   PASS  check-final    13 passed, 0 failed, 1 open; planted fault found
   FAIL  check-clock    5 passed, 1 failed
   PASS  check-cells    5 passed, 0 failed, 0 open; planted fault found
   PASS  check-density  32 passed, 0 failed; planted fault found
   PASS  check-views    36 passed, 0 failed, 0 open; planted fault found
   PASS  scan-shift     21 passed, 0 failed, 4 s; planted fault found
   PASS  reset-check    14 passed, 0 failed, 0 s; planted fault found
   PASS  mbist-faults   41 passed, 0 failed, 275 s; planted fault found
   FAIL  check-em       11 passed, 1 failed
   PASS  check-models   12 passed, 0 failed, 0 open; planted fault found

Three own-check items miss their targets, and ``signoff/pending`` lists
each with its figure. ``make check-final`` reads the starting utilization
of 67.9% against 62% +- 1 as OPEN. ``make check-clock`` and ``make
check-em`` do not read the list, so they fail on their items. The self-tests
of both found their planted faults.

- check-clock: clk_axi's mean arrival at the 591 crossing registers is
  1.821 ns and clk_core's 2.079 ns, a gap of -0.258 ns against 0.10 ns.
  Sign-off's setup and hold between the two clocks pass in every mode and
  corner.
- check-em: 3 of 1,684,785 Metal1 followpin segments carry more than the
  technology LEF's DC limit at 1.25 times the window's power, the worst
  105.9% (0.4657 of 0.44 mA) on VDD at (529.11, 268.38) um and 102.5% at
  (1131.51, 1712.34) um. At the
  window's own power the worst is 84.7%. Release 1.2 read at most 80.4%
  (run ``signoff-1.1c``). Both places lie in the west band, which is
  placed to 74%, and the window's power rose from 304.7 to 318.0 mW with
  the grid unchanged. The rail currents were not traced to the cells that
  draw them.

::

   FAIL Metal1 wires: worst 105.9% at (529.11, 268.38) VDD, 0.4657 of 0.44 mA (FOLLOWPIN 0.44 um); 3 of 1684785 over 100%
   PASS TopVia1 vias: worst 95.1% at (823.32, 58.35) VDD, 2.664 of 2.8 mA (2 of TopVia1EWNS, 2 cuts); 0 of 12513 over 100%
   PASS Metal5 wires: worst 40.4% at (827.74, 28.66) VDD, 0.9364 of 2.32 mA (STRIPE 1.16 um); 0 of 53177 over 100%

``make check-models`` compared the views with flat timing at three corners
in both modes: the slow func period is 6.1914 ns against sign-off's
6.1886 ns, and no port differs by more than 10 ps.

4 Not run
=========

The release run is recorded in run ``release-1.3``. The congestion map of
the rakes was not made again for this layout.
