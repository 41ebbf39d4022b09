.. ============================================================================
.. flow-third.rst : full flows on the per-bank sum copies
.. ============================================================================

=============================
Full flows, third RTL version
=============================

1 Runs
======

Each run is ``make final THREADS=8`` from synthesis to the filled GDS. All
start from the RTL of commit ``d9f3c71``, in which each LLR bank keeps its
own copy of the chain sums and the half select (specification, section 6.2).
That change answers the setup miss of run ``signoff-checks-2`` (-0.092 ns
from the sum registers across the die to LLR bank 0).

.. table:: Flow runs on commit d9f3c71

   ======================= ===================================================
   Run                     Change against the run before
   ======================= ===================================================
   ``flow-bank-copy``      the RTL change alone
   ``flow-derate``         synthesis counts cells 10% late
   ``acs-box``             ACS density box 80 um wider, 50% (trial, 4 threads)
   ``flow-early-read``     jumper cuts clear of the edge stack, ring 5 um off
                           the core, LLR read clocks aimed 0.2 ns early,
                           Metal4 and Metal5 reserve 0.05 and 0.15
   ``east-islands``        east islands moved halfway between straps (trial,
                           stopped after global route)
   ``eco-margin``          ECO rounds aimed at 0.1 ns of setup (trial)
   ======================= ===================================================

2 Results
=========

The table gives the flow's own figures after the ECO stage at the slow
corner (setup) and the fast corner (hold).

.. table:: Flow figures by run

   ================== ======== ============== ========== ========= =========
   Run                Cells    Overflow       Markers    Setup ns  Hold ns
   ================== ======== ============== ========== ========= =========
   flow-bank-copy     92,372   5              24         -0.268    +0.079
   flow-derate        93,107   3              4          -0.049    +0.076
   acs-box            93,107   3              not routed -         -
   flow-early-read    93,107   4 (1 repaired) 0          +0.030    +0.079
   east-islands       93,107   3 (over 100    not routed -         -
                               repaired)
   eco-margin         93,107   as before      0          +0.030    +0.079
   ================== ======== ============== ========== ========= =========

Cells are those of synthesis. Overflow counts gcell edges over the
global router's adjusted capacity after the clock tree, decap and spares;
every such edge had free tracks left, and detailed routing of
``flow-early-read`` ended with no markers and no antenna violations.

3 Causes and fixes
==================

``flow-bank-copy`` moved the worst path into the noise-floor scaler: the
26-bit add of the two partial products (``u_noise1.u_scale.partial_low`` to
``product[27]``) was built as a ripple chain of 5.9 ns, since synthesis
judged it met by 0.010 ns. With cells counted 10% late (``flow-derate``),
synthesis built it faster for 0.8% more cells, and the worst path became the
LLR banks' read data (5.6 ns clock to output) into their capture registers,
with the macro clocked 0.156 ns after its registers. The read clock pins now
aim 0.2 ns early (``flow-early-read``), and setup in the flow closed at
+0.030 ns.

The 24 and then 4 router markers lay at the north ends of two straps
(x 2,528 and 2,628 um), where the edge rail is the strap's own net: the
rail's via stack and the first row of jumper cuts overlapped. The jumpers now
start 1.4 um above the core edge, with the ring 5 um off the core so that two
rows of cuts still fit.

All overflowing gcell edges lie at the east corners of the survivor banks
(x 2,520 to 2,585 um), under the TopMetal1 straps at x 2,532 and 2,582 um,
whose via stacks leave Metal4 seven to nine tracks a gcell. A wider, lower
density limit over the ACS array (``acs-box``) left 3 edges; moving the
islands 20 um west (``east-islands``) crowded the channel between survivor
banks 0 and 1 with over a hundred edges after repair and was dropped; a
smaller reserve for the detailed router (``flow-early-read``) left 4 edges
before repair and 1 after. The miss stays open.

In ``eco-margin`` the ECO rounds were asked for 0.1 ns of setup in hand and
more hold uncertainty at the SRAM clock pins. The rounds changed one buffer
and no figure, the pin query matched nothing, and the change was not kept.

4 Sign-off checks between runs
==============================

On ``flow-bank-copy``, ``signoff run --only electrical`` passed every item;
the slew row of signoff/pending had nothing left under it. On
``flow-early-read``, ``signoff run --only ir`` passed both rails (run
``so-ir``), and ``--only slack,electrical`` (run ``so-slack``) read setup
-0.067 ns and hold -0.052 ns against the flow's +0.030 and +0.079 ns; section
3 of the run record ``signoff-second`` gives the paths.

A trial that set the Via3 cut resistance of the platform's technology LEF
(0.68 ohm) to the kit's 20 ohm gave a byte-identical ECO database: the
router's extraction does not read it, so it does not explain the gap, and
the change was not kept.

5 CI targets
============

Run ``ci-pieces`` is ``make ci THREADS=2`` on the flow of commit
``0830138``: synthesis through placement, global routing of the placed
design, the timing report per mode, the floorplan and scan check with its
planted-fault self-test, and sign-off's early run. The flow's stages gave the
same databases at 2 threads as at 8. Every check passed, the early run with
only the ``trst_n`` rows open. Global routing of the placed design left 8
gcell edges over capacity, a miss against the placed-design target of no
overflow.

.. table:: Placed timing of ci-pieces, slow corner setup and fast corner hold

   ====== ========= ========== ======== =========
   Mode   Setup ns  TNS ns     Hold ns  TNS ns
   ====== ========= ========== ======== =========
   func   -0.288    -3.867     -0.287   -336.595
   shift  +4.429    0.000      +0.081   0.000
   mbist  -0.288    -3.867     -0.287   -336.595
   ====== ========= ========== ======== =========

Hold at placement is timed before any hold repair and with ideal clocks.
