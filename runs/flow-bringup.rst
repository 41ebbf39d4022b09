.. ============================================================================
.. flow-bringup.rst : first runs of the flow through the global-route check
.. ============================================================================

==================
Flow bring-up runs
==================

1 Runs
======

Two runs brought the flow up while the units were still empty. The table
gives what each ran on and how far it got.

.. table:: Runs

   ========================= ======================================================= ==============
   Run                       RTL                                                     Stage reached
   ========================= ======================================================= ==============
   ``flow-bringup-head``     the committed checkout, units empty                     synth
   ``flow-bringup-wrappers`` a copy whose empty units held their SRAM wrappers        grt
   ========================= ======================================================= ==============

The copy of ``flow-bringup-wrappers`` lives in the build folder only. Its
units held their SRAM wrappers and registers that feed and read them, which
gave every macro the hierarchy of its wrapper (``u_comb`` banks,
``u_vit`` banks, ``u_noise0``, ``u_noise1``, ``u_rs`` buffers), a register
file on ``clk_axi``, a TAP on ``tck`` and an ``smc_sync2`` in the MBIST
controller, so that every stage had its objects to find.

2 Committed checkout
====================

Synthesis of the committed RTL kept 75 cells, no register and no macro,
because the empty units read nothing (the log line stands in
``tools/README.rst``).

The floorplan then stops, as it must, since the plan finds none of its
macros.

::

   floorplan.py: the macros do not match the plan:
     u_comb: 0 of 8 RM_IHPSG13_2P_256x32_c2_bm_bist

3 Faults met and their fixes
============================

The wrapper copy met six faults on the way to the global-route check, and
the preview of the written RTL two more (run ``flow-rtl-preview``).

Metal5 straps over the rows ran along the Metal1 rails, so the rails could
not reach the TopMetal1 straps and the grid builder reported 122 channels it
could not repair. Metal5 now carries straps over the SRAMs only, and the
rails join the TopMetal1 straps through via stacks.

The grid builder stops every core strap at a macro edge and drops the
pieces that do not reach the ring. With macros along both strips that left
11 TopMetal1 shapes a net. Each macro now has its own grid with TopMetal1
straps in step with the core's, and the straps are drawn again over the full
core height. A ring on one layer cannot take the straps of its outer net on
that layer, so those straps pass under the inner ring on Metal5 jumpers.
``check_power_grid`` then reported every shape of VDD and VSS connected.

Survivor banks left Metal4 supply stripes of 19 um unconnected with Metal5
straps at a 20 um pitch. The SRAM strap pitch is 10 um.

Sign-off reads the flow platform's technology LEF, which names its TopVia1
rule ``viagen56``. The DEF written with the kit's own LEF named
``viaTop1Array`` and sign-off could not read it. The flow now reads the same
views as sign-off.

The legalizer took the partial blockage of the west band for a full one
(``DPL-0038``). The density limit now acts in global placement and is taken
off before legalization.

Timing repair in global placement sized some scan cells up to
``sg13g2_sdfrbp_2``, and the stitch lost five registers. The stitch takes
the whole family of the scan cell.

4 Results
=========

The figures below are from ``flow-bringup-wrappers`` with the final scripts.

.. table:: Results of flow-bringup-wrappers

   ======================= ======================================
   Figure                  Value
   ======================= ======================================
   Synthesized cells       6,154 (3,278 registers)
   Die                     2,548.32 x 1,818.18 um
   Starting utilization    29.1% (target 62%)
   Scan registers          clk_core 2,927, clk_axi 332
   Chains                  18 on clk_core, 2 on clk_axi, 162 to 166 long
   Setup WNS / TNS, func   +0.175 / 0.000 ns
   Setup WNS, shift        +4.339 ns
   Hold WNS, func, fast    -0.284 ns (SRAM data inputs)
   Global-route overflow   1
   Stage time, total       7 s
   ======================= ======================================

The outline was grown for the macro plan, so the starting utilization
missed its target and ``make check`` failed on that item. Every other item
of the check passed, and ``make check-selftest`` saw the check fail on all
four planted faults.

5 Not checked
=============

No clock tree, detailed route or DRC was run, as the flow ends at the
global-route check. Hold is reported before any hold repair.
