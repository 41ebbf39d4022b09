.. ============================================================================
.. congestion-1.3.rst : congestion map of the release 1.3 placement
.. ============================================================================

==============================================================
Global-route congestion around the rake's tap selectors, 1.3
==============================================================

1 Run
=====

Run ``congestion-1.3`` is ``make congestion THREADS=8`` on the placed
design of release 1.3 (run ``flow-1.3e``, commit ``de9c206``), with the
method of run ``congestion-rake``: the open router routes the placed DEF
globally with the flow's layers and adjustments, and
flow/congestion_map.py compares the area that holds 96% of each rake's
selector registers, and a ring of 100 um around it, with the rest of the
die. The run took 8 minutes beside a CI run.

2 Results
=========

The open router ends with no overflow:

::

   Metal2   42.63%   Metal3   42.61%   Metal4    8.07%
   Metal5    8.21%   TopMetal1 4.89%   Total    23.55%, overflow 0

The table gives the map of release 1.3 beside that of run
``congestion-rake`` on release 1.1's placement, gcells outside the SRAMs.

.. table:: Congestion map of the placed design, releases 1.1 and 1.3

   ====================== ========== ================ ================ ================
   Area                   Gcells     Mean, 1.1 / 1.3  80% or up        100% (full)
   ====================== ========== ================ ================ ================
   Die                    80,625     46.7% / 48.4%    4.88% / 5.89%    0.16% / 0.17%
   u_rake0 selectors      10,088     48.8% / 50.9%    3.39% / 5.23%    0.04% / 0.05%
   u_rake0 ring, 100 um   5,498      42.4% / 41.6%    3.66% / 4.37%    0.31% / 0.31%
   u_rake1 selectors      9,588      48.1% / 52.1%    3.61% / 4.12%    0.02% / 0.01%
   u_rake1 ring, 100 um   5,396      40.4% / 40.4%    2.72% / 2.46%    0.00% / 0.00%
   ====================== ========== ================ ================ ================

The gcell counts are those of release 1.3. Its selector areas are smaller
than release 1.1's, u_rake0's from (83, 971) to (832, 1,667) um and
u_rake1's from (78, 249) to (754, 987) um, since the west band now holds
its cells at 74% against 60%. The selector areas are 2 to 4 points fuller
on average than in release 1.1, and u_rake0's has 1.01% of its gcells at
90% or more against the die's 1.59%. The fullest gcell outside the SRAMs,
at (129.6, 1,174.0) um, lies in u_rake0's area, as in release 1.1. The
crowding of the die still sits along the LLR banks and around the Viterbi
decoder's survivor banks and ACS array in the east.

.. image:: ../doc/congestion_placed_1.3.png

3 What it does not show
=======================

As in run ``congestion-rake``, the map is the open router's on the
placement before the clock tree, spares and decap. The flow's global route
of the same layout has no overflow (run ``flow-1.3e``).
