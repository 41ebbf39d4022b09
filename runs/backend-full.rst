.. ============================================================================
.. backend-full.rst : full flow from the netlist to the filled GDS
.. ============================================================================

====================
Back-end full run
====================

1 Run
=====

Run ``backend-full`` took the committed RTL (``FINGERS`` at 4) through
every stage of the Makefile on 8 threads, from synthesis to the filled GDS
and the hand-off views, with the settings of ``flow/config.mk`` as they
stand. The stages after placement time each mode (func, shift, mbist) at
the slow and the fast corner with the mode's own constraints, and estimate
wires with the platform's extraction rules.

2 Stage times
=============

The table gives the wall time of each stage. The flow through detailed
routing took 538 s and through the ECO stage 659 s.

.. table:: Stage times of backend-full

   ============ ========== =====================================================
   Stage        Time (s)   Work
   ============ ========== =====================================================
   synth        18         netlist at the slow corner
   floorplan    3          outline, macros, pins, power grid
   swap         1          scan flip-flops
   gpl          19         global placement, twice with the ACS density limit
   stitch       1          scan chains by location
   place        9          repair, legal placement
   spares       10         88 spare groups on the grid
   cts          236        trees, clk_axi balance, repair of every scene
   decap        35         decap along the rows and in crowded tiles
   groute       144        global routing, repair, antenna diodes
   droute       62         detailed routing
   eco          121        repair rounds, antennas, router markers
   final        220        fill cells, DEF, GDS merge, metal and Activ fill
   ============ ========== =====================================================

3 Clock trees
=============

The trees were built with leaves of 8 sinks at most. The table gives the
latency that the insertion check measured on the extracted ECO database,
at the slow corner with the 5% derates.

.. table:: Clock trees of backend-full

   ========== ======= ========= ================ ============= ========
   Clock      Sinks   Buffers   Latency (ns)     Skew (ns)     Limit
   ========== ======= ========= ================ ============= ========
   clk_core   17,113  2,589     1.445 to 1.866   0.421         3.0 ns
   clk_axi    607     105 + 7   1.648 to 1.662   0.014
   tck        50      13        0.621 to 0.630   0.009
   ========== ======= ========= ================ ============= ========

The clk_core sinks count 46 SRAM clock pins, which arrive 0.137 to
0.246 ns ahead of the mean register arrival of 1.691 ns. Seven buffers
ahead of the clk_axi tree bring its mean arrival to 1.655 ns, 0.021 ns
before that of the 591 clk_core registers that exchange data with it.
Repair after the tree added about 2,900 hold buffers.

4 Decap and spares
==================

The decap stage laid 31,209 cells along the rows and 128 more in tiles of
50 um whose rows were packed full, and locked them. The spare stage put 88
groups on a grid of 235 x 230 um, each of two flip-flops, twelve gates and
seven tie cells. The table gives the figures that the cell check read from
the final DEF.

.. table:: Decap and spares in the final DEF

   ========================== ==================================== ==============
   Figure                     Value                                Target
   ========================== ==================================== ==============
   Decap cells                31,337, 304,681 um2                  none
   Decap share of the rows    9.03% of 3,375,072 um2               8% at least
   Windows without decap      none of 33,160                       none
   Spare gates and flops      1,232 in 88 groups                   none
   Spare share                1.11% of 110,827 logic instances     1% at least
   Worst distance to a group  190.2 um, at (1485, 25) um           200 um
   ========================== ==================================== ==============

5 Routing
=========

Global routing of the placed design and after the tree ended with no
overflow. Detailed routing alone left 211 markers (164 shorts and 47
spacing markers, nearly all on TopMetal1 over the survivor banks) and 282
nets over the antenna ratios. The ECO stage took up all of them.

.. table:: Routing figures of backend-full

   ================================ ============ ================================
   Figure                           Value        Stage
   ================================ ============ ================================
   Global-route overflow, placed    0            grt (usage 24.1%)
   Global-route overflow            0            groute (usage 25.7%, Metal4 30.0%)
   Router markers                   211          droute
   Antenna nets                     282          droute
   Router markers                   0            eco
   Antenna nets                     0            eco
   Wire length                      7.64 m       eco
   ================================ ============ ================================

6 Timing
========

The table gives the worst setup and hold slack of each mode and corner
after the tree, after global routing (repaired) and after detailed routing
and the ECO, on estimated wires up to global routing and extracted wires
after it. No scene has a negative TNS.

.. table:: Worst slack of backend-full in ns

   ============ ============= ============= ============= ============= ============= =============
   Scene        Setup, cts    Hold, cts     Setup, groute Hold, groute  Setup, eco    Hold, eco
   ============ ============= ============= ============= ============= ============= =============
   func slow    +0.116        +0.025        +0.084        +0.147        +0.060        +0.173
   func fast    +2.118        +0.007        +2.141        +0.085        +2.156        +0.080
   shift slow   +4.506        +0.061        +4.505        +0.259        +4.500        +0.264
   shift fast   +4.684        +0.007        +4.688        +0.085        +4.686        +0.080
   mbist slow   +0.116        +0.025        +0.084        +0.147        +0.060        +0.173
   mbist fast   +2.118        +0.007        +2.141        +0.085        +2.156        +0.080
   ============ ============= ============= ============= ============= ============= =============

Detailed routing alone read +0.073 ns of setup and +0.065 ns of hold. The
worst ends after the ECO are these.

::

   setup, func, slow   u_comb.g_bank[6].u_bank.b_dout[0]$_DFF_PP0_/D     +0.06
   setup, func, slow   u_regs.mirror_dec_busy$_DFF_PP0_/D (clk_axi)      +2.40
   hold, func, fast    u_front1.pin_i[4]$_DFF_PP0_/D                      +0.08
   hold, func, fast    u_regs.write_data[29]$_DFFE_PP0P_/D (clk_axi)      +0.09
   hold, func, slow    u_comb.g_bank[5].u_bank.u_macro/A_BM[22]           +0.17

The worst setup end is an SRAM's read-data capture, whose path binds as
planned. The ECO database holds 145,098 instances (3,169,647 um2 of cells
and macros, 67% of the core), fill cells aside.

7 Fill and density
==================

The final stage lays fill squares on each block layer and Activ fill off
every cell. The table gives the density of the die, drawing and fill
together, as the fill script measured it. The density check read every
800 um window of Metal1 to Metal5 between 34.9% and 47.9% (the rule asks
25 to 75%) and found TopMetal2 empty.

.. table:: Density of the final GDS

   ========== ========== ============== ============== ==============
   Layer      Drawn      With fill      Global rule    Fill shapes
   ========== ========== ============== ============== ==============
   Activ      34.8%      39.4%          35% at least   23,555
   Metal1     31.1%      43.2%          35 to 60%      125,556
   Metal2     15.5%      37.9%          35 to 60%      279,347
   Metal3     19.4%      37.9%          35 to 60%      214,856
   Metal4     16.7%      42.0%          35 to 60%      246,192
   Metal5     15.3%      42.2%          35 to 60%      252,461
   TopMetal1  16.5%      38.6%          25 to 70%      52,355
   ========== ========== ============== ============== ==============

8 Checks
========

The project's own checks ran on the ECO database and the final DEF and
GDS, and each self-test on a damaged copy. The table gives the outcome.

.. table:: Checks of backend-full

   ============================ ======== ============================================
   Target                       Result   Planted fault found
   ============================ ======== ============================================
   ``check-clock``              6 of 6   a string of delay cells ahead of one clock pin
   ``check-cells``              5 of 5   half the decap, a decap hole, 12 spare groups,
                                         one untied spare input
   ``check-density``            13 of 13 Metal3 fill taken out, a TopMetal2 shape
   ``check-final``              14 of 14 (the placed design's self-test)
   ``ci-route``                 26 of 26
   ============================ ======== ============================================

The CI gate found 7 unread input ports in func and mbist (``axi_araddr[0]``,
``axi_araddr[1]``, ``axi_awaddr[0]``, ``axi_awaddr[1]``, ``axi_wdata[15]``,
``axi_wdata[30]``, ``axi_wdata[31]``), which the timer lists as
unconstrained endpoints. The gate counts them apart and does not fail on
them.

9 Sign-off
==========

The whole sign-off on this run's GDS is run ``signoff-first``; its record
gives the checks that passed and failed.

10 Not checked
==============

KLayout DRC and LVS of this GDS ran only within ``signoff-first``. The
fill width and space rules failed there; the fill changed after it.
