.. ============================================================================
.. congestion-rake.rst : congestion map of the placement around the rake
.. ============================================================================

=======================================================
Global-route congestion around the rake's tap selectors
=======================================================

1 Run
=====

Run ``congestion-rake`` is ``make congestion THREADS=4`` on the placed
design of run ``acs-gap`` (RTL of commit ``84565f7``; placement unchanged
since). The router of the flow reports overflow and layer usage but draws
no congestion map, so the open router (OpenROAD, in its window mode on an
offscreen display, where its map is filled) routes the placed DEF globally
with the flow's layers and adjustments and writes its routing-congestion
map: one value a gcell of 7.2 um, the gcell's usage in percent of its
capacity. flow/congestion_map.py reads the map and the DEF, finds the
registers that bound each rake's tap selectors (the delay-line copies that
they read and the tap registers that they write, 2,400 a chain), and
compares the area that holds 96% of them, and a ring of 100 um around it,
with the rest of the die. Gcells over the 15 SRAMs read full from the
macros' blockage and are left out. The run took 3.5 minutes.

2 Results
=========

The open router ends with no overflow, as the flow's router does on the
same placement (overflow 0, run ``acs-gap``):

::

   Metal2   39.96%   Metal3   40.22%   Metal4    6.97%
   Metal5    7.71%   TopMetal1 4.05%   Total    21.94%, overflow 0

.. table:: Congestion map of the placed design, gcells outside the SRAMs

   ====================== ======== ======= ======== ====== ====== =======
   Area                   Gcells   Mean    99th     80%    90%    100%
                                           pctile   or up  or up  (full)
   ====================== ======== ======= ======== ====== ====== =======
   Die                    80,625   46.7%   91.2%    4.88%  1.41%  0.16%
   u_rake0 selectors      12,103   48.8%   87.5%    3.39%  0.55%  0.04%
   u_rake0 ring, 100 um    6,715   42.4%   93.8%    3.66%  1.70%  0.31%
   u_rake1 selectors      11,988   48.1%   87.5%    3.61%  0.82%  0.02%
   u_rake1 ring, 100 um    5,920   40.4%   84.4%    2.72%  0.27%  0.00%
   ====================== ======== ======= ======== ====== ====== =======

The selector areas lie in the west half, u_rake0's from (94, 990) to
(1,054, 1,652) um and u_rake1's from (82, 253) to (880, 1,028) um. They
are as full on average as the die and have fewer crowded gcells: the
die's crowding sits around the Viterbi decoder's survivor banks and ACS
array in the east and along the LLR banks of the north and south macro
rows (picture below, white frames on the selector areas). Five gcells in
u_rake0's area and two in u_rake1's reach their capacity without
exceeding it; the fullest, at (180.0, 1,188.0) um, lies in u_rake0's
area.

.. image:: ../doc/congestion_placed.png

3 What it does not show
=======================

The map is the open router's, not the flow router's, on the same
placement, layers and adjustments. It shows the placement before the clock
tree, spares and decap; global route after the clock tree has no overflow
either (run ``untimed-route``). A bad map is refused: a CSV with a wrong
header stops the script with exit 2.
