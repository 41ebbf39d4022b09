.. ============================================================================
.. power-window.rst : power and static IR drop over the peak workload window
.. ============================================================================

=========================================
Power and IR drop over the peak window
=========================================

1 Run
=====

Runs ``signoff-fifth`` and ``signoff-sixth`` took power over the whole
workload run (378,443.75 ns), in most of which the Viterbi and RS decoders
are idle, because the sign-off configuration named no power window. The
specification's limits now take the window that the workload run prints
(``FIGURE power_from_ns`` and ``FIGURE power_to_ns``), in which both
decoders work on one long block while the rakes and the combiner take the
next frame. Run ``power-window`` is
``signoff run signoff/tenonel_smc.toml --only power,ir`` with those limits
(commit ``0d59636``) on the layout of run ``untimed-route``, the one that
``signoff-sixth`` read.

::

   PASS  power        5 of 5 items passed, 431 s
           note: activity is counted from 183581 to 192331 ns of the run's 378444
   PASS  ir           2 of 2 items passed, 720 s
           note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal1; VSS over its 5 pin shapes on TopMetal1
   figures: power_mw=291.62

2 Results
=========

Power rises by 14% over the window, and the drop with it. Both rails stay
within the specification's 1.6%, VDD with 0.04 percentage points to spare.

.. table:: Power and static drop, whole workload against the peak window

   ================== ====================== ======================
   Figure             Whole workload         Peak window
                      (``signoff-sixth``)    (``power-window``)
   ================== ====================== ======================
   power, typical     255.37 mW              291.62 mW
   clock power        43.23 mW               45.04 mW
   macro power        8.45 mW                17.46 mW
   VDD drop           1.50% (18.0 mV)        1.56% (18.8 mV)
   VSS drop           0.92% (11.1 mV)        0.96% (11.5 mV)
   ================== ====================== ======================

3 Where the drop sits
=====================

The table below is read from the run's per-pin voltages (ir/VDD.voltage.csv
and ir/VSS.voltage.csv), in tiles of 200 um. The drop is highest at the
west edge at mid-height, where the chip front ends and rakes switch every
cycle and the nearest VDD taps lie about 1,100 um away on the north and
south edges. The current reaches that region along the straps from the
north and south ring sides, since the rails do not join the ring's west
side, which carries only 1.8 mA of VDD (run ``em-grid``). Of 255,824 VDD
pins, 14,831 see more than 1.4%.

.. table:: Worst 200 um tiles, run power-window

   ====== ===================== ============= ============
   Rail   Tile (um)             Worst drop    Mean drop
   ====== ===================== ============= ============
   VDD    x 0-200, y 800-1000   1.564%        1.493%
   VDD    x 0-200, y 600-800    1.528%        1.479%
   VDD    x 0-200, y 1000-1200  1.521%        1.441%
   VSS    x 0-200, y 1000-1200  0.961%        0.940%
   VSS    x 0-200, y 1200-1400  0.957%        0.909%
   ====== ===================== ============= ============

By band, VDD averages 1.32% within 400 um of the west edge, 0.91% in the
middle of the die and 0.67% within 400 um of the east edge. No fix was
made in this run, since both rails meet the limit. Run ``em-grid`` traces
the difference between the rails to the joints of the VDD straps.
