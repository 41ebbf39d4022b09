.. ============================================================================
.. flow-fourth.rst : fill rectangles and routed-design timing trials
.. ============================================================================

===========================================
Fill rectangles and routed-design trials
===========================================

1 Runs
======

All runs start from the layout of run ``flow-early-read`` (RTL of commit
``d9f3c71``). The routed trials take its detailed-routing database and
redo the ECO stage, and each is judged by ``signoff run --only
slack,electrical`` on the DEF it writes. Only ``fill-rect`` went into the
flow.

.. table:: Runs

   ====================== ==================================================
   Run                    Change
   ====================== ==================================================
   ``fill-rect``          every fill piece replaced by its largest rectangle
   ``eco-margin-2``       ECO aimed at 0.1 to 0.15 ns of setup, with 0.10 to
                          0.15 ns of extra hold uncertainty at the SRAM
                          clock pins (four trials)
   ``eco-rcx``            ECO rounds on OpenROAD's extraction of the routed
                          DEF, with design, setup and hold repair
   ``eco-hold``           as ``eco-rcx``, hold repair alone
   ``eco-pads``           one delay cell ahead of each pin that misses hold
                          on OpenROAD's extraction
   ``flow-repair-derate`` whole flow, repair from the clock tree on with a
                          late derate of 1.10 and more area for setup
   ``east-band``          density limit of 55% on the rows east of the
                          survivor banks (stopped after the ECO stage)
   ====================== ==================================================

2 Fill
======

The sign-off deck found 11,971 fill markers on the layout of
``flow-early-read`` (run ``signoff-second``). They were pieces of 0.99 um,
left by an opening of 0.99 um where the rule asks for 1.0 um, and 5 nm jogs
whose corners the deck measures on the diagonal (many of them on the
column at x 1,353 um).

::

   M1Fil.a1 edge-pair: (2587.52,1818.85;2587.52,1821.29)|(2588.515,1821.29;...)
   M2Fil.a1 edge-pair: (1354.165,98.455;1354.07,98.455)|(1354.485,99.365;...)

The fill script now keeps the largest rectangle of each piece of a cut
square, at least 1 um both ways, and drops the smaller of two pieces that
face each other across a corner under the keep distance (10 such pairs on
Metal2). With squares 0.6 um apart in place of 0.8 um, KLayout's width and
space checks of the fill layers on the merged layout read as below.

.. table:: Fill of run fill-rect

   ========= ========= ============= ============= =========== ============
   Layer     Shapes    Under 1.0 um  Under 0.42 um Density     Before
   ========= ========= ============= ============= =========== ============
   Metal1    87,252    0             0             48.2%       46.8%
   Metal2    126,358   0             0             38.2%       40.6%
   Metal3    117,099   0             0             40.9%       not kept
   Metal4    137,277   0             0             48.4%       not kept
   Metal5    189,661   0             0             39.7%       39.8%
   ========= ========= ============= ============= =========== ============

3 Routed timing
===============

The layout of ``signoff-second`` misses setup by -0.067 ns at the ACS
metric registers and hold by -0.052 ns at survivor bank 1, while the flow's
timer reads +0.030 and +0.079 ns. Two causes were measured.

- The router's extraction writes no via resistors. OpenROAD's extraction of
  the same DEF (20 ohm a cut on Via1 to Via4, from the technology LEF) is
  equal to sign-off's net for net. Its median net has 1.73 times the
  resistance, and bank 1's clock net has 2,184 ohm against 1,239. On it, the
  bank's hold reads -0.075 ns in the flow.
- On that same extraction, the flow's timer and a plain OpenROAD session
  read +0.045 and +0.139 ns at two paths where sign-off reads -0.238 and
  -0.090 ns. Sign-off carries about 12% more load on their long nets
  (0.391 pF against 0.349 on ``net50381``). The cause was not found.

.. table:: Sign-off slack of the trials, in ns

   ==================== ========== ========= ==================================
   Run                  Setup      Hold      Note
   ==================== ========== ========= ==================================
   signoff-second       -0.067     -0.052    ACS metric, bank 1 A_BIST_WEN
   eco-rcx              -0.238     +0.033    design repair rerouted a read
                                             pointer net (+0.335 to -0.238)
   eco-hold             -0.322     +0.034    424 nets rewired, ACS paths lost
   eco-pads, first      -0.490     +0.033    delay cells far from the pins,
                                             slew 2.19 ns at 13 pins
   eco-pads, at pin     -0.142     +0.037    slew over the limit at 7 pins of
                                             bank 1, clock gate enable late
   flow-repair-derate   -0.663     +0.003    117 ends miss, placement redrawn
   ==================== ========== ========= ==================================

Every repair on the routed design near the survivor banks rewired nets in
the channel east of them, the same channel where global routing overflows,
and cost other paths more than it gained. The ECO stage stays as in
``flow-early-read``, and both misses stay listed in ``signoff/pending``.
The trials ``eco-margin-2`` left setup at +0.028 to +0.030 ns in the flow's
timer, because the repair judged that 1% of the period was worth 2.9% to
18.1% of area.

4 Overflow
==========

Run ``east-band`` found the cause of the global-route overflow. The rows
between the survivor banks' east keep-out (x 2,546.88 um) and the core's
east edge are the only way past the banks on Metal2 and Metal4. The via
stacks under the TopMetal1 straps at x 2,577 to 2,587 um leave 12 vertical
tracks in that gcell column against 20 to 27 beside it, and south of the
ACS density box the rows filled to 82%, 78% and 82%. A 55% limit on those
rows cleared the overflow, but placed timing moved past the plan's limit.

.. table:: Run east-band against flow-early-read, seed 1, 4 threads

   =============================== ================== ==================
   Figure                          flow-early-read    east-band
   =============================== ================== ==================
   Overflow after placement        8                  0
   Overflow after the clock tree   4 (1 repaired)     0 (0)
   Placed setup WNS, func          -0.288 ns          -0.319 ns
   Setup after global-route repair -0.058 ns          -0.536 ns
   Flow setup after the ECO stage  +0.030 ns          -0.365 ns
   =============================== ================== ==================

Seeds 2 and 3 of the placer were also free of overflow with the limit
(0 and 0, against 0 and 2 without it), while placed setup moved by 0.2 to
0.5 ns from seed to seed with and without it. The limit was left out, and
the overflow stays open.
