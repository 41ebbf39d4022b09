.. ============================================================================
.. route-1.rst : first routed run of the complete design
.. ============================================================================

==================
First routed run
==================

1 Run
=====

Run ``route-1`` took commit ``401b0f9`` from a clean copy through every
stage to the ECO on the routed database and the route checks (``make
ci-route`` and ``make check-clock``), on 8 threads, with ``FINGERS`` at 4.
The fill, GDS merge, hand-off views and the whole sign-off run were not
part of it.

2 Figures
=========

The table gives the figures of each stage as the stage logs print them.

.. table:: Stage figures

   ======================= =====================================================================
   Stage                   Figure
   ======================= =====================================================================
   spares                  1,232 cells and 616 ties in 88 groups, 1.22% of 101,038 instances
   cts                     clk_core insertion 1.445 to 1.867 ns (limit 3.0), skew 0.422 ns;
                           SRAM clock pins 0.137 to 0.246 ns early; clk_axi 0.021 ns from
                           clk_core at 591 crossing registers
   decap                   31,337 cells, 9.03% of the rows; 128 empty 100 um tiles filled
   groute                  overflow 0, busiest layer Metal4 at 29.97%
   droute                  211 router violations and 282 antenna nets before the ECO
   eco                     0 router violations, 0 antenna nets, 0 slew, capacitance or
                           fanout violations
   ======================= =====================================================================

.. table:: Timing after the ECO (WNS, ns)

   ======= ============ =========== ============ ===========
   Mode    setup slow   hold slow   setup fast   hold fast
   ======= ============ =========== ============ ===========
   func    +0.060       +0.172      +2.157       +0.080
   shift   +4.500       +0.264      +4.686       +0.080
   mbist   +0.060       +0.172      +2.157       +0.080
   ======= ============ =========== ============ ===========

The route checks found no unconstrained endpoint, no unmatched constraint,
no illegal macro, no open supply pin and no unrouted net (26 of 26 passed).
These timing figures are the router's own, with its extraction; sign-off's
timing on extracted parasitics was not run.
