.. ============================================================================
.. signoff-1.1.rst : sign-off of the layout with the wide VDD joints
.. ============================================================================

================================================
Sign-off of the layout with the wide VDD joints
================================================

1 Run
=====

Run ``signoff-1.1`` is ``signoff run signoff/tenonel_smc.toml --record``,
whole, on the layout that the flow of commit ``458f081`` built: the MBIST
port-B pass, the wide VDD joints and the ECO's weak-driver step. The run
read the build folder of the flow, not a clean checkout. The own checks of
``make signoff`` were run by hand on the same layout, with every flow stage
held as built, the views rebuilt by ``make views``, and ``make check-em``
and ``make check-models`` after the whole run.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 359 s
   FAIL  slack        61 of 63 items passed, 638 s
           fail setup/func/slow_1p08V_125C: -0.004265 ns (at least 0), u_comb.g_bank[6].u_bank.u_macro/A_DOUT[7] to u_comb.g_bank[6].u_bank.a_dout[7]$_DFF_PP0_/D; 2 of 37343 endpoints miss, by 0.004701 ns in all
   FAIL  clocks       30 of 33 items passed, 1408 s
           fail slew/func/typ_1p20V_25C: 180.15 ps (at most 150), u_comb.g_bank[7].u_bank.b_dout[9]$_DFF_PP0_/CLK; 11 of 17899 pins over
   PASS  ir           2 of 2 items passed, 1922 s
   PASS  gatesim      24 of 24 items passed, 2248 s
   PASS  mutants      2 of 2 items passed, 3221 s

2 Results
=========

The run ended with SIGNOFF FAIL: 27 checks passed and slack and clocks
failed (lock, design, size, placement, structure, antenna, grid, equiv,
crossings, parasitics, electrical, corners, bench, power, exceptions,
constrained, sdc, macros, lvs, routing, coverage, ir, gatesim, rtl,
mutants, drc and goals passed). Power over the window is 302.02 mW and hold
slack +0.049 ns. Its record is not committed, so runs/signoff.csv still
holds release 1.0's figures.

Over the peak window VDD drops 1.34% (16.1 mV) and VSS 1.01% (12.1 mV).
The own checks of ``make signoff`` all pass on this layout, each against
its planted fault: check-final, check-clock (clk_core insertion 2.163 ns,
skew 0.465 ns, clk_axi gap -0.058 ns), check-cells (decap 9.04%, spares
1.19%, farthest 164.8 um), check-density (Metal1 48.1%), check-views,
scan-shift (20 of 20), reset-check (14 of 14) and mbist-faults (41 of 41
on the RTL and on the final netlist). After the run, ``make check-em``
passed (Metal1 at most 90.2%, TopVia1 86.0%, nothing over) and ``make
check-models`` passed 12 of 12; its slow func minimum period is 6.2576 ns
against sign-off's 6.2543 ns, over 6.25 ns by the setup miss below.

3 Open items
============

Two checks fail, and both are listed in the open-item list, so sign-off of
main reads SIGNOFF OPEN until a layout run takes them up.

- Setup at the slow corner in func and mbist misses by 0.004265 ns on two
  endpoints, from ``u_comb.g_bank[6].u_bank.u_macro/A_DOUT[7]`` to
  ``a_dout[7]``. The SRAM's clock-to-output is 5.62 ns, and the bank is
  clocked 0.09 ns after its capture register, where the specification
  clocks the SRAMs ahead of their registers. The flow's timer read the same
  path at -0.004 ns, and the repair rounds could not take it up, since the
  driver is the macro.
- The clock slew at the typical corner is 180 ps against 150 ps at 11 clock
  pins of LLR bank 7's read registers (``b_dout``), the latest sinks of the
  clk_core tree (2.163 ns at the slow corner).

Neither is a fault of the grid change: run ``signoff-1.1b``, with the grid
of release 1.0, read the clock slew at 143.66 ps and setup at +0.043 ns,
and the layouts differ by their placement from the floorplan on.
