.. ============================================================================
.. flow-rtl-preview.rst : flow at full size on the units as written so far
.. ============================================================================

====================
RTL preview run
====================

1 Run
=====

Run ``flow-rtl-preview`` took the units as they stood in the checkout, with
the file list of design.json, through every stage to the global-route
check, with ``FINGERS`` at 12. The RTL was still changing, so every figure
here is a preview.

The checkout itself stops at the stitch, because its 20 scan ports cannot
hold the scan registers in chains of at most 1,000 (Section 5). The run
therefore used a copy in the build folder whose top had ``SCAN_CHAINS`` at
24.

2 Size and outline
==================

The outline follows from the measured cell area at 62% of the core, with
every plain flip-flop of a scan domain counted at the size of
``sg13g2_sdfrbp_1``, and a die 1.4 times as wide as high. The table gives
the figures.

.. table:: Outline of flow-rtl-preview

   =============================== ==================================
   Figure                          Value
   =============================== ==================================
   Synthesized cells               159,456 (20,782 registers)
   Standard cells at scan size     2,797,667 um2
   Macros                          1,034,109 um2
   Die                             2,997.12 x 2,139.48 um (6.41 mm2)
   Core                            2,949.12 x 2,094.12 um, 554 rows
   Starting utilization            62.0%
   Width over height               1.401
   Placed instances                183,320
   Placed utilization              64.6%
   =============================== ==================================

The cell count is 55% over the planned 103,000, and at this count the die
comes within 9% of the 7 mm2 cap.

3 Macros
========

The macros were placed by query from their masters and wrapper hierarchy.
The table lists their lower-left corners.

.. table:: Macro places of flow-rtl-preview

   ============ ======== ====================== ==========
   Role         Orient   Lower left (um)        Pin edge
   ============ ======== ====================== ==========
   noise0       R0       24.00, 1997.52         south
   llr0         R0       300.48, 1979.04        south
   llr1         R0       1043.04, 1979.04       south
   llr2         R0       1785.60, 1979.04       south
   noise1       MX       298.56, 22.68          north
   llr3         MX       575.52, 22.68          north
   llr4         MX       1718.40, 22.68         north
   codeword0    MX       2460.96, 22.68         north
   llr5         R0       2120.16, 353.64        south
   llr6         MX       2120.16, 530.46        north
   llr7         R0       2120.16, 861.42        south
   survivor0    MX       2038.56, 1038.24       north
   survivor1    R0       2038.56, 1296.54       south
   survivor2    MX       2038.56, 1400.70       north
   codeword1    R0       2586.24, 1659.00       south
   ============ ======== ====================== ==========

The pin window spans 1,298.6 to 1,698.6 um of the south edge, and the west
band with the density limit spans the western 52% of the core.

4 Timing at placement
=====================

Timing was taken on the legal placement with each mode's constraints,
ideal clocks, scan cells in, 5% derates and 190 ps setup uncertainty:
setup at the slow corner and hold at the fast corner. The table gives the
figures before and after the SRAM capture registers were placed in front of
their macros.

.. table:: Placed timing of flow-rtl-preview

   ====== ================== ============== ============== ============= =============
   Mode   Capture registers  Setup WNS (ns) Setup TNS (ns) Hold WNS (ns) Hold TNS (ns)
   ====== ================== ============== ============== ============= =============
   func   placed freely      -0.707         -103.552       -0.287        -363.198
   func   in front           +0.097         0.000          -0.284        -369.635
   shift  in front           +4.556         0.000          +0.049        0.000
   mbist  in front           +0.097         0.000          -0.284        -369.635
   ====== ================== ============== ============== ============= =============

Placed freely, the worst path read an LLR bank through eight inverters, as
global placement had put the capture register far from its pin.

::

   u_comb.g_bank[0].u_bank.u_macro/A_DOUT[9]        5.577  5.577
   rebuffer5380/Y .. rebuffer5383/Y (8 x inv_8)     0.805  6.382
   u_comb.g_bank[0].u_bank.a_dout[9]$_DFF_PP0_/D           6.416
   slack                                                   -0.707

The flow now puts every register that a read-data pin drives alone into
the rows in front of that pin before global placement, 768 registers in
all. The worst setup paths are then in the rakes
(``u_rake1.pair_sum[1][21]``, +0.10 ns). The hold misses are the SRAM data
inputs at the fast corner, before any hold repair.

5 Scan
======

The swap made 19,837 scan cells on ``clk_core`` and 895 on ``clk_axi``, and
left the 50 ``tck`` registers plain. These need at least 21 chains of at
most 1,000. With 24 ports the stitch made 23 ``clk_core`` chains of 862 to
863 registers and one ``clk_axi`` chain of 895. None ends on a synchronizer
stage.

Global placement had put the second stage of ``u_core_reset`` 980 um from
its first, and repair buffered the net between them. The flow now holds
that net against repair and puts every second stage next to its first
before legalization. The two stages of ``u_core_reset`` then stand 11 um
apart.

6 Checks and sign-off
=====================

The global-route check ended with an overflow of 33 tracks, with Metal4 the
busiest layer at 43.2%. ``make check`` passed all 14 items, and
``make check-selftest`` saw the check fail on all four planted faults.

``signoff --early`` on the placed DEF passed lock, constrained and
exceptions in all three modes. With the limits as locked, the sdc check
failed on ``trst_n`` in func and mbist, because no port entry gives it a
budget. With an entry for ``trst_n`` added to a copy of the limits, the
early run passed all 31 sdc items (``SIGNOFF PARTIAL``).

``signoff --only crossings`` reported 1,429 crossings until ``clk_core``
and ``clk_axi`` were declared related. With the related clocks and the
crossing entries of the resets, the TAP and the MBIST controller, it passed
11 of 11 items.

7 Run times
===========

The stages ran on 8 threads in the times below.

.. table:: Stage times of flow-rtl-preview

   ============ ==========
   Stage        Time (s)
   ============ ==========
   synth        11
   floorplan    2
   swap         2
   gpl          13
   stitch       1
   place        16
   grt          7
   timing       7
   early        150
   ============ ==========

8 Not checked
=============

No clock tree, detailed route, DRC, IR drop or equivalence check was run.
The early and crossings runs of sign-off start OpenROAD on all cores, which
the flow cannot pin.
