.. ============================================================================
.. f4-place.rst : finger count set by the placed instance count
.. ============================================================================

=====================
Finger count at 4
=====================

1 Run
=====

Run ``f4-place`` took the complete RTL through the flow to the global-route
check with ``FINGERS`` at 4. It decided the finger count.

2 Cause
=======

First synthesis at ``FINGERS`` = 12 gave 160,053 cells with 20,758
registers, and the placed design held 183,320 instances, 78% over the
planned 103,000 (run ``flow-rtl-preview``). A finger costs about 3,500
synthesized cells per chain, of which its four 64:1 tap selectors are half.
At 4 fingers synthesis gave 91,581 cells with 17,548 registers.

3 Result
========

The table compares the two finger counts at placement.

.. table:: Finger count against size

   ============================ ================= =================
   Figure                       FINGERS = 12      FINGERS = 4
   ============================ ================= =================
   synthesized cells            160,053           91,581
   placed instances             183,320           102,674
   die (um)                     2,997 x 2,139     2,638 x 1,882
   die area (mm2)               6.41              4.97
   starting utilization         62.0%             62.1%
   setup WNS func (ns)          +0.097            +0.119
   hold WNS func, fast (ns)     -0.284            -0.281
   global-route overflow        33                1
   ============================ ================= =================

4 fingers place 102,674 instances, 0.3% under 103,000, so ``FINGERS`` is 4,
the lower bound of its accepted range, and the specification's size section
is corrected. Hold is not repaired before the clock tree. The one overflow
lies on Metal4 over the Viterbi's ACS array (log excerpt below).

::

   violation type: Vertical congestion
     comment: capacity:16 usage:16 congestion:1
     bbox = (2462.4000, 1447.2000) - (2469.6000, 1454.4000)
