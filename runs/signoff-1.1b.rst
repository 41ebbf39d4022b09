.. ============================================================================
.. signoff-1.1b.rst : make signoff on the layout rebuilt for the MBIST change
.. ============================================================================

==========================================
Sign-off of the layout rebuilt for MBIST
==========================================

1 Run
=====

Run ``signoff-1.1b`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
on a clean clone of commit ``b896aef``: the RTL with the MBIST port-B pass,
and the floorplan, grid and flow of release 1.0. The clone lay outside the
project tree, so the lock check was not applicable. It took 128 minutes,
with other runs on the machine.

::

   PASS  slack        63 of 63 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.6214 % (at most 1.6), 19.5 mV at u_front1.pin_i[14]$_DFF_PP0_ (41.677, 880.22)
   figures: ... power_mw=299.39 period_ns=6.25 setup_slack_ns=0.043494 hold_slack_ns=0.062198 ...
   SIGNOFF FAIL tenonel_smc (not signed off): 27 passed; failed: ir

2 Results
=========

Every sign-off check but ``ir`` passed. The own checks gave 8 passes and
3 failures. The table gives the failures.

.. table:: Failures of run signoff-1.1b

   ============== ================================================================ ==========================
   Check          Failure                                                          Cause
   ============== ================================================================ ==========================
   ir             VDD 1.6214% (19.5 mV) against 1.6%, at the west edge, with       power over the window
                  VSS at 0.99%                                                     rose from 291.64 to
                                                                                   299.39 mW, clock power
                                                                                   from 45.0 to 52.1 mW
   check-em       two Metal1 rail segments over the limit, the worst 117.2% at     local current between two
                  (504.81, 223.02) on VDD (0.516 of 0.44 mA at 1.25 times the      via stacks of VDD
                  power)
   check-models   scan_en in shift 16 to 19 ps off flat timing at each corner      the driving cell's delay
                                                                                   into the lumped pin
   ============== ================================================================ ==========================

The model fault was fixed in the views (commit ``92eb374``). The drop and
the rail segments follow from the VDD straps' narrow joints to their ring
(run ``em-grid``): the grid of release 1.0 left 0.04 percentage points of
margin, and the rebuilt layout drew 2.7% more power. The joints were
widened (run ``grid-joint``).

3 Not covered
=============

The record written by this run was not committed, since the layout failed.
