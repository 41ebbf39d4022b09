.. ============================================================================
.. signoff-checks-2.rst : sign-off checks on the second full flow
.. ============================================================================

=======================
Sign-off checks, second
=======================

1 Run
=====

Run ``signoff-checks-2`` is ``signoff run signoff/tenonel_smc.toml --only
structure,slack,electrical,sdc`` (signoff 1.6d) on the final DEF of a full
flow on 8 threads with three changes against run ``backend-full``: each
LLR bank adds the chain sums to its own read word, every data port has a
buffer from placement, and the power grid has 24 um north and south ring
sides, 10 um east and west sides and 10 um straps, with rail-to-strap
stacks of at most 9 columns of cuts. The die grew to 2,702.88 x 1,927.80 um
(5.21 mm2, aspect 1.4021) at a starting utilization of 62.1%.

2 Flow figures
==============

.. table:: Flow figures of the second full flow

   ====================================== ==============================
   Figure                                 Value
   ====================================== ==============================
   Global-route overflow, placed          0
   Global-route overflow, after the tree  1 gcell edge by 1 track
   Router markers, antenna nets           0, 0 after detailed routing
   Setup / hold WNS, func slow, ECO       +0.055 / +0.177 ns
   Hold WNS, func fast, ECO               +0.070 ns
   Decap share                            9.03%
   Spares                                 1.21% of 101,617 instances
   ====================================== ==============================

A first try with stacks as wide as the 10 um straps took 20% of the Metal2
and Metal4 tracks and overflowed 115 edges; a first try of the jumpers left
8,684 off-grid cuts. Both were mended before this flow.

3 Checks
========

.. table:: Outcome of signoff-checks-2

   ============ ============ =========================================================
   Check        Result       Items
   ============ ============ =========================================================
   structure    PASS         7 of 7, the 7 unread inputs listed with their reasons
   electrical   FAIL         25 of 28; slew at the slow corner, 7 pins, worst 2.661 ns
                             against 2.507 ns; port buffers pass
   slack        FAIL         61 of 63; setup func and mbist slow -0.092 ns,
                             u_comb.symbol_sum_sys[4] to
                             u_comb.g_bank[0].u_bank.a_din_q[12], 3 endpoints
   sdc          OPEN         29 of 31; trst_n input budget, pending
   ============ ============ =========================================================

The worst path moved from the eight-way read mux and adder (-0.080 ns in
run ``signoff-first``) to the sum registers' net across the die. IR drop,
DRC and the other checks were not run on this flow.
