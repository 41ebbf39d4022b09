.. ============================================================================
.. signoff-1.3.rst : make signoff of release 1.3
.. ============================================================================

=========================
Sign-off of release 1.3
=========================

1 Run
=====

Run ``signoff-1.3`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a checkout of commit ``dcac694``, whose sources and flow equal those of
commit ``de9c206``, on the build folder of run ``flow-1.3e``, built by
``make`` from the same files, so no stage was redone at the start. The own
checks ran beside ``signoff run`` for the first time, on a machine that
also ran the CI run ``ci-ce113c4``. The run was stopped after three hours,
before sign-off reached its mutant, planted-fault, goal and record checks,
so ``runs/signoff.csv`` keeps release 1.2's record.

During the run a ``make`` at another thread count was started in the same
checkout. Since the thread count is part of each stage's stamp, it and the
own checks' makes redid the stages from synthesis to decap, between 12:37
and 12:48, while sign-off was reading the synthesized netlist; the
router's stage was stopped before it wrote anything. Each redone database
and the synthesized netlist are byte for byte those of run ``flow-1.3d``
in another checkout, so the layout that sign-off judged is that of run
``flow-1.3e``. The stamps were then written back for eight threads.

2 Results
=========

Sign-off's lines when the run was stopped:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  placement    3 of 3 items passed, 514 s
   PASS  equiv        6 of 6 items passed, 1121 s
   PASS  grid         7 of 7 items passed, 1173 s
   PASS  crossings    10 of 10 items passed, 1278 s
   PASS  antenna      1 of 1 items passed, 1530 s
   PASS  electrical   28 of 28 items passed, 4050 s
   PASS  parasitics   3 of 3 items passed, 4053 s
   PASS  corners      15 of 15 items passed, 4059 s
   PASS  slack        63 of 63 items passed, 4060 s
   PASS  lvs          12 of 12 items passed, 5335 s
   PASS  bench        17 of 17 items passed, 5341 s
   PASS  macros       15 of 15 items passed, 5407 s
   PASS  power        5 of 5 items passed, 5580 s
   PASS  ir           2 of 2 items passed, 7711 s
   PASS  exceptions   3 of 3 items passed, 7831 s
   PASS  constrained  26 of 26 items passed, 7832 s
   PASS  clocks       33 of 33 items passed, 7832 s
   PASS  sdc          31 of 31 items passed, 7833 s
   PASS  coverage     3 of 3 items passed, 7964 s
   PASS  drc          3 of 3 items passed, 9678 s
   PASS  rtl          7 of 7 items passed, 10511 s
   PASS  routing      6 of 6 items passed, 10612 s
   PASS  gatesim      24 of 24 items passed, 10712 s

Slack from sign-off's timing reports: setup +0.061 ns (func and mbist,
slow) and +3.842 ns (shift, slow); hold +0.036 ns (func, mbist and shift,
fast). IR drop from its solver logs: VDD 1.58%, VSS 1.15% against 1.6%.

3 Own checks
============

::

   FAIL  check-final    starting utilization 67.9% of the core against 62% +- 1; planted fault found
   FAIL  check-clock    clk_axi balance -0.258 ns against 0.10 ns; planted fault found
   PASS  check-cells    5 passed; planted fault found
   PASS  check-density  32 passed; eight planted faults found
   PASS  check-views    36 passed; planted fault found
   PASS  scan-shift     21 of 21 chains shift; planted fault found
   PASS  reset-check    14 of 14; planted fault found
   PASS  mbist-faults   41 of 41 on the RTL and the final netlist; planted fault found

``make check-em`` and ``make check-models`` read sign-off's results and
were not reached.

Two own checks read misses that ``signoff/pending`` lists. ``make
check-final`` read the starting utilization at 67.9% against 62% +- 1,
which it read as FAIL in the run, since the row was added during it; the
check reads OPEN with the row, as run ``ci-ce113c4`` shows on the placed
design. ``make check-clock`` read the
clk_axi balance at -0.258 ns against 0.10 ns: clk_axi's mean arrival at the
591 crossing registers is 1.821 ns and clk_core's 2.079 ns, where the
clock-tree stage had left 1.787 and 1.837 ns. The ECO stage's repair of
the routed trees moved the clk_core leaves later. Sign-off's setup and hold
between the two clocks pass in every mode and corner.

4 Not run
=========

``signoff run --release`` has not yet run on this layout.
