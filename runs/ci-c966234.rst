.. ============================================================================
.. ci-c966234.rst : the test command on a clean clone of commit c966234
.. ============================================================================

=====================
Clean-clone test run
=====================

1 Run
=====

Run ``ci-c966234`` is ``bash .ci/run`` (``make test``) in a clean clone of
commit ``c966234``, with its own build folder, on 8 threads beside other
work on the machine.

2 Results
=========

The model test (12 tests), sign-off's lock, design, bench, coverage and
mutant checks, the flow to the global-route check, the floorplan and scan
check (14 of 14) with its self-test, and the early run (partial, ``trst_n``
row open) passed. Global route at placement had no overflow (usage 24.1%,
busiest Metal5 at 27.0%).

Placed timing missed the -0.31 ns bound in func and mbist.

.. table:: Placed timing, slow setup and fast hold (ns)

   ======= ============ ============ ============
   Mode    setup WNS    setup TNS    hold WNS
   ======= ============ ============ ============
   func    -0.777       -26.202      -0.278
   shift   +4.560       0            +0.048
   mbist   -0.777       -26.202      -0.278
   ======= ============ ============ ============

3 Cause
=======

The back-end runs made the flow's wire estimates read the extraction rules,
because layer RC alone read long global routes about 1 ns better than
extraction. Run ``f4-place`` (+0.119 ns) used layer RC. The worst path runs
from ``u_comb.symbol_word[8]`` through the write-data logic to
``u_comb.g_bank[0].u_bank.a_din_q[15]``: its last net carries 0.5 pF with a
2.2 ns slew to the bank in the far north-west. The repair after the clock
tree meets it (+0.116 ns after the tree, +0.060 ns after the ECO, run
``route-1``), but the placement stage leaves it. Not yet fixed: a per-bank
copy of the write data in the combiner would shorten that net.

::

   5.007 ^ rebuffer24280/Y (sg13g2_inv_4)
   6.127 ^ u_comb.g_bank[0].u_bank.a_din_q[15]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
  -0.777   slack (VIOLATED)
