.. ============================================================================
.. verify-place.rst : equivalence, scan shift and reset check on the placed design
.. ============================================================================

==========================
Verification of placement
==========================

1 Run
=====

Run ``verify-place`` is ``make verify`` and ``make verify-selftest`` on the
placed netlist of run ``f4-place`` (20 scan chains, 17,498 scan flip-flops).

2 Results
=========

The table gives each check and its planted-fault self-test.

.. table:: Checks

   ============== ============================================== ===========================================
   Check          Result                                         Planted fault
   ============== ============================================== ===========================================
   equiv          EQUIVALENT, placed netlist against the RTL,    a register behind ``byte_valid`` without
                  15 macros compared at their pins, 21 to 28 s   reset: NOT-EQUIVALENT at ``byte_valid``
   scan-shift     20 of 20 chains (19 of 889, 1 of 607), 985     two scan inputs swapped: both chains fail;
                  shifts, 18 to 22 s                             one length off by one: that chain fails
   reset-check    14 of 14 on the RTL and on the synthesized     ``byte_valid`` without reset: unknown in 64
                  netlist, control outputs known after reset     of 64 cycles
   ============== ============================================== ===========================================

3 Not covered
=============

Equivalence holds with ``scan_en`` and ``test_mode`` at 0 only; test-mode
behaviour and scan capture are not proved, and with several clocks the
crossings and glitches are not checked (``control_rule: off``). The
simulations have no timing.

The four-state run from an unknown start fired 23 assertions in the
combiner and the noise trackers at the second clock edge, while the
synchronized reset was still unknown. Those assertions now wait for a known
reset.
