.. ============================================================================
.. backend-bringup.rst : first runs of the flow from the tree to the GDS
.. ============================================================================

======================
Back-end bring-up runs
======================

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
   ``backend-slew-margin``      design repair keeps 75% of the slew limit in hand
   ``backend-full-0``           TopMetal1 tracks at 3.28 um, decap locked, net names apart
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

   ========================= ============ ============== ============================
   Run                       Overflow     Tightest area  Where
   ========================= ============ ============== ============================
   before                    1            107%           ACS array, (2419, 1253) um
   ``backend-acs-density``   4 (by one)   114%           TopMetal1 strap columns
   ========================= ============ ============== ============================

The ACS hot spot cleared. The four edges left lie under TopMetal1 straps,
whose via stacks to the Metal1 rails leave Metal4 seven tracks a gcell, and
each had free tracks. After the tree, hold repair and decap, the same
check found up to 15 such edges at the survivor banks' corners. A layer
adjustment of 0.20 in place of 0.30 (the platform itself keeps 0.05) left
2 to 6 edges over by one track, all on Metal4 and all with free tracks.
With Metal4 at 0.15 and the other layers at 0.20, global routing ended
with no overflow, both on the placed design and after the tree.

3 Clock balance
===============

The tree builder builds one tree a clock. clk_axi, with 607 registers,
came out at 0.98 to 1.02 ns while clk_core reached its registers at 1.86 to
2.15 ns, and hold at the 662 clk_core registers that exchange data with
clk_axi missed by 0.75 ns. The tree stage now puts buffers ahead of the
clk_axi tree until its mean arrival meets that of those registers.

.. table:: clk_axi balance at the slow corner

   =========================== ========= ================== ================== ==============
   Run                         Buffers   clk_axi mean (ns)  clk_core mean (ns) Hold WNS (ns)
   =========================== ========= ================== ================== ==============
   before                      0         1.00               2.20               -0.75
   ``backend-clock-balance``   10        2.22               2.20               +0.085
   =========================== ========= ================== ================== ==============

4 Power ring jumpers
====================

The first detailed route ended with 1,240 markers: 1,200 Minimum Cut and 12
Cut Spacing on TopVia1, 19 shorts on Metal5 and 9 spacing markers on
TopMetal1. All but the last 9 lay on the power grid that the floorplan
draws.

::

   violation type: Minimum Cut
           srcs: net:VDD
           bbox = (122.6300, 4.3100) - (123.0500, 4.7300) on Layer TopVia1
   violation type: Short
           srcs: net:VDD net:VSS
           bbox = (222.0000, 24.1800) - (226.0000, 24.6800) on Layer Metal5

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
   the router's own repair rounds      -0.693       0            round undone by its legalizer
   the same, fill cells laid first     -0.693       0            rounds kept, setup not reached
   =================================== ============ ============ ==================================

In the first, repair_design buffered the reset tree against switching
neighbours, which no limit asks for, into chains of 30 buffers, and the
recovery slack fell from +0.46 to -4.68 ns. Hold repair with a margin of
0.05 ns added 1,491 buffers. The tool's cures against neighbours are now
off in every stage, and the ECO keeps 0.02 ns of hold margin. In the
second, the router's legalizer could not fill a gap of three sites from
the decap masters alone. The ECO now lays the fill cells first. In the
third, the rounds mended slew and load but left setup, which they judged
too far from the target for new wires to pay. The log lines of these
trials stand in the tools folder's notes.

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

7 Slew margin
=============

With the extraction rules read, the worst setup on the global routes came
out at -2.855 ns (run ``backend-slew-margin``). The worst path ran from the
combiner's read stage to the Viterbi's branch metrics through gates of the
smallest size on long nets.

::

   _118114_/Y (sg13g2_o21ai_1)   cap 0.190  slew 2.816  delay 2.232
   _118119_/Y (sg13g2_a22oi_1)   cap 0.184  slew 1.718  delay 1.712

The Liberty slew limit of 2.5 ns let design repair pass these nets, and
setup repair, which judged a miss of over 10% of the period out of reach,
took its own changes back. Design repair now keeps 75% of the slew limit
in hand, which leaves 0.63 ns. On a copy of that database it added 1,330
buffers and took setup from -1.714 to -0.368 ns, and setup repair then
reached +0.051 ns.

8 Tracks, decap and names
=========================

Run ``backend-full-0`` went from the netlist to the GDS with the changes
above. Three faults showed there.

The router left spacing markers on TopMetal1, where one net stepped
between two neighbouring tracks. The LEF gives TopMetal1 a pitch of
2.28 um, but its wires are 1.64 um wide and 1.64 um apart. The floorplan
now lays the TopMetal1 tracks at 3.28 um.

The ECO's repair rounds took 111 decap cells out where they needed room,
and 143 windows of 100 um lost their last decap. The rounds take spacer
cells out whatever their dont_touch or FIRM status, so the decap stage now
locks them, which the rounds respect (all 31,337 stayed in a trial).

The spare groups' tie cells and their nets bore the same names
(``spare_0_0_tie0``), which a Verilog netlist cannot hold, and sign-off's
reader of the final netlist stopped on it. The nets are now named
``spare_C_L_lowN``.

9 Not checked
=============

The runs up to ``backend-slew-margin`` ended before the GDS, so no
density, DRC or sign-off figure comes from them. The trials of Sections 5
to 7 ran on copies in the build folder, not through make.
