.. ============================================================================
.. flow-1.3.rst : placement limits and repair price for the queue's cells
.. ============================================================================

=================================================
Placement limits and repair price for the queue
=================================================

1 Runs
======

Each run is ``make eco`` (``make`` for the last) on the RTL of commit
``46ef085``, in a clone of its own, with the settings of the table. Runs
``flow-1.3a`` and ``flow-1.3e`` used 8 threads, the others 6 or 7; up to
detailed routing ``flow-1.3d`` and ``flow-1.3e`` gave the same figures at
7 and 8 threads.

2 Cause
=======

The descriptor queue adds 2,552 flip-flops and about 8,600 other cells in
the centre of the die. With the placement limits of release 1.1, the
placer found too little room for the target density and raised it to 0.85
in the first placement and 0.93 in the second, against 0.75 and 0.83 on
release 1.1's RTL. The rows after placement were 70.6% full, against
64.9%. The ACS array's paths then ran far round the crowd: on the routed
design of run ``flow-1.3a`` the worst path joined registers 90 um apart by
967 um of wire, and took 1.1 ns of wire and 0.8 ns of buffers beside 3.7 ns
of logic (``report_failing_paths`` of the router). Global routing had no
overflow to speak of (9 gcell edges), so the cost was the detour, not a
short.

.. code-block:: text

   {"register": "u_vit.u_metric.g_state[47].u_acs.metric", "slack": -407.8,
    "logic": 3726.8, "buffer": 792.7, "wire": 1115.9, "distance": 89.90,
    "length": 966.60, "detour": 10.752}

The setup repair on the global routes found a step that met the clock and
took it back, since at the default price the cells it added counted for
more than its gain. The ECO stage's sizing then rerouted into the crowd and
lost 1.6 ns more.

3 Fix
=====

The west band, whose limit keeps the rakes' tap selectors apart, takes 74%
in place of 60%, so the centre and east rows keep the density of release
1.1 (0.76 and 0.83). The ACS box takes 62% in place of 55%, so that each
unit's logic stays beside its registers. Setup repair prices speed at ten
times its default against area, and the routed repair routes every gain
with the extra rounds of a closing miss.

.. table:: Setup and hold at the slow and fast corners, func, in ns

   ============== ============================= ============ ============ ============ =========
   Run            Settings                      Global route Routed       ECO stage    Hold
   ============== ============================= ============ ============ ============ =========
   ``flow-1.3a``  as release 1.1                -1.318       -1.275       -2.866       +0.007
   ``flow-1.3b``  west band 74%                 -0.527       -0.426       -0.431       +0.020
   ``flow-1.3c``  west band 74%, price 10       -0.462       -0.121       -0.052       +0.023
   ``flow-1.3c2`` as ``flow-1.3c``, every gain  \-           \-           -0.015       +0.023
   ``flow-1.3d``  west 74%, ACS 62%, price 10   +0.078       -0.001       +0.060       +0.020
   ``flow-1.3e``  as ``flow-1.3d``, every gain  +0.078       -0.001       +0.060       +0.020
   ============== ============================= ============ ============ ============ =========

A run with only the placement target density raised from 0.70 to 0.74 gave
the placement of ``flow-1.3a``, with the same utilization and ACS box,
since the placer set its own target above both, and was stopped. A run with the west band at 68% and the target at
0.74 read -6.35 ns after the global-route repair and was stopped.

4 Not checked
=============

The rakes' congestion at the higher west-band limit was read from the
global route's overflow (0 edges in ``flow-1.3e``), not from a new map.
