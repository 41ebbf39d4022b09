.. ============================================================================
.. backend-bringup.rst : first runs of the flow from the tree to the GDS
.. ============================================================================

====================
Back-end bring-up runs
====================

1 Runs
======

The back end was brought up on the full design (``FINGERS`` at 4, 102,674
placed instances before the tree) in the runs below. Each run took the
database of the stage before it from the checkout's flow. The table gives
what each run decided.

.. table:: Runs

   ============================ ===================================================================
   Run                          Decision
   ============================ ===================================================================
   ``backend-acs-density``      density limit of 55% over the Viterbi's ACS array
   ``backend-clock-balance``    buffers ahead of the clk_axi tree up to the clk_core arrival
   ``backend-route-first``      Metal5 jumpers of the power ring split and kept out of the core
   ``backend-route-grid``       post-route repair needed: setup, antennas, router markers
   ``backend-eco-trials``       repairs against neighbours' noise off, fill cells before repair
   ``backend-wire-length``      buffering by wire length dropped again
   ``backend-estimates``        estimates read with the extraction rules
   ============================ ===================================================================

2 ACS array density
===================

The placed design overflowed global routing by one track at the Viterbi's
add-compare-select array, north of the survivor banks. The congestion
report named the ACS metric nets.

::

   srcs: ... net:u_vit.u_metric.g_state\[51\].u_acs.metric\[6\]
   comment: capacity:16 usage:16 congestion:1
   bbox = (2462.4000, 1447.2000) - (2469.6000, 1454.4000)

The 64 units are wired all to all through the trellis, so the placer packs
them tight. Global placement now runs twice: the first pass shows where the
array lands, the box that holds 90% of its registers gets a density limit of
55%, and the second pass goes on from there. The box came out at 1,789 to
2,614 um in x and 1,335 to 1,767 um in y.

.. table:: Global-route check of the placed design

   ====================== ============ ================ ===========================
   Run                    Overflow     Tightest area    Where
   ====================== ============ ================ ===========================
   before                 1            107%            ACS array, (2419, 1253) um
   ``backend-acs-density`` 4 (by one)  114%            TopMetal1 strap columns
   ====================== ============ ================ ===========================

The ACS hot spot cleared. The four edges left lie under TopMetal1 straps,
whose via stacks to the Metal1 rails leave Metal4 seven tracks a gcell, and
each had free tracks. After the tree, hold repair and decap, the same
check found up to 15 such edges at the survivor banks' corners. The layer
adjustment went from 0.30 to 0.20 (the platform itself keeps 0.05), which
left 4 to 6 edges over by one track, every one with free tracks.

3 Clock balance
===============

The tree builder builds one tree a clock. clk_axi, with 607 registers,
came out at 0.98 to 1.02 ns while clk_core reached its registers at 1.86 to
2.15 ns, and hold at the 662 clk_core registers that exchange data with
clk_axi missed by 0.75 ns. The tree stage now puts buffers ahead of the
clk_axi tree until its mean arrival meets that of those registers.

.. table:: clk_axi balance at the slow corner

   ====================== =========== ==================== =================== ============
   Run                    Buffers     clk_axi mean (ns)    clk_core mean (ns)  Hold WNS (ns)
   ====================== =========== ==================== =================== ============
   before                 0           1.00                 2.20                -0.75
   ``backend-clock-balance`` 10       2.22                 2.20                +0.085
   ====================== =========== ==================== =================== ============

4 Power ring jumpers
====================

The first detailed route ended with 1,240 markers, all but 9 of them on the
power grid that the floorplan draws.

::

   Violations left: 1200 Minimum Cut on TopVia1, 19 Short on Metal5,
   12 Cut Spacing on TopVia1, 9 Metal Spacing on TopMetal1.

The outer ring's straps pass under the inner ring on Metal5 jumpers of the
straps' full 4 um width, with TopVia1 cuts laid one by one. Metal5 asks two
cuts for a via on a wire of 1.4 um and wider, and each cut counts as a via
of its own. The jumpers also ran 2 um into the core, where the SRAM grids'
Metal5 straps along the south macros' edges shorted to them, and where the
north macros' grid vias stood too near their cuts. Each jumper is now three
pieces of 1.16 um, 0.26 um apart, and it ends at the core's edge. The
checker then found no marker on the grid.

5 Routed timing and the ECO
===========================

With the grid mended (run ``backend-route-grid``), detailed routing took
271 s and left 2 markers, spacing on TopMetal1 over survivor bank 1. Setup
went from +0.099 ns at global route to -0.690 ns, on long nets from weak
drivers, and check_antennas found 299 nets.

::

   _112606_/Y (sg13g2_a22oi_1)  0.110 pF  slew 1.433  delay 1.140
   net _034928_ from (1905, 270) to (1797, 702) um, 645 um routed

Three trials of the ECO stage on that database followed
(``backend-eco-trials``).

.. table:: ECO trials on the routed database

   =================================== ============ ============ ==================================
   ECO                                 Setup (ns)   Antenna nets Outcome
   =================================== ============ ============ ==================================
   OpenROAD rounds, hold margin 0.05   -4.684       0            reset tree buffered against noise
   laypnr repair rounds                -0.693       0            round undone: DPL-0002
   laypnr repair rounds, fill first    -0.693       0            rounds kept, setup not reached
   =================================== ============ ============ ==================================

In the first, repair_design buffered the reset tree against switching
neighbours, which no limit asks for, into chains of 30 buffers, and the
recovery slack fell from +0.46 to -4.68 ns. Hold repair with a margin of
0.05 ns added 1,491 buffers. The tool's cures against neighbours are now
off in every stage, and the ECO keeps 0.02 ns of hold margin. In the
second, the tool's own legalizer could not fill a gap of three sites from
the decap masters alone. The ECO now lays the fill cells first. In the
third, the rounds mended slew and load but left setup, which they judged
too far from the target for new wires to pay.

6 Wire length and estimates
===========================

Buffering every wire over 300 um at global route (run
``backend-wire-length``) put strings of ``sg13g2_buf_1`` on the long nets
and made setup worse after routing (-0.963 ns), with 23 markers on
TopMetal1. That setting was dropped.

The cause lay in the estimates (run ``backend-estimates``). On the routed
database, the worst setup read from the global routes with the layer
values of the platform's RC script was +0.066 ns, and -1.069 ns once
extracted. The wire capacitance of the nets on the worst path differed by
up to 1.6 times.

.. table:: Wire capacitance of two nets on the worst path

   ========== ======================= ================== ===============
   Net        Global routes, RC       Global routes,     Extracted (pF)
              script (pF)             extraction rules
   ========== ======================= ================== ===============
   net40441   0.1132                  0.1808             0.1808
   net6631    0.0587                  0.0859             0.0859
   ========== ======================= ================== ===============

Every stage now reads the platform's extraction rules for its estimates,
so that repair before detailed routing sees the wires as extraction will.

7 Not checked
=============

These runs ended before the GDS, so no density, DRC or sign-off figure
comes from them. The trials of Sections 5 and 6 ran on copies in the build
folder, not through make.
