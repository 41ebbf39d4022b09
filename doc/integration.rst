.. ============================================================================
.. integration.rst : Tenonel-SMC integration notes and tapeout checklist
.. ============================================================================

=============================
Tenonel-SMC integration notes
=============================

1 Block
=======

``tenonel_smc`` is a hard block in IHP SG13G2 for the chip that holds the
UWB front end and MAC. It takes soft chips on its west edge, gives decoded
bytes on its east edge, and has its register, test, clock and reset pins in
a window in the middle of its south edge. It owns Metal1 to TopMetal1 and
leaves TopMetal2 to the chip grid. Its function, ports and registers are
given in *Tenonel-SMC specification* and *Tenonel-SMC interface*.

Release 1.2 is the layout of release 1.1 with one function change made in
metal alone: three spare cells wired in the Via1, Metal2, Via2 and Metal3
masks, so that a committed frame keeps the finger table of the frame before
it after an AXI reset (*Tenonel-SMC interface*, Section 8.4). Sign-off's
``[frozen]`` check holds the ports, placement, base layers, pins, outline
and clock tree of release 1.2 to those of release 1.1, and the project's
own checks hold every other net's wiring and every other mask to them (run
``signoff-1.2``). The figures of the abstract, pins, supplies, clocks, port
budgets, resets and test sections therefore stand for both releases. The
power, drop, views and checklist figures are those of run
``signoff-1.2``, on the layout of release 1.2, where a section says so.

The figures below are those of the layout of release 1.1, and each names
its run. That layout is the RTL of commit ``c487647`` and the flow of
commit ``f95ccce``. ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of ``f95ccce`` gave SIGNOFF PASS with 29 checks on it (run
``signoff-1.1c``). Every project check of that run passed, and each failed
on its planted fault, except that the self-test of ``make check-em``
missed one of its three (Section 10). The checkout reused a build folder
whose stages, the hand-off views in ``build/views`` included, had been
built from the same files, so the run checked these views and did not
write them again. The release run on this layout (``signoff run
--release``, run ``release-1.1``) gave SIGNOFF PASS with the same figures.
``make signoff`` in a clean checkout of commit ``3d97640``, which corrects
that self-test, passed all 11 project checks, each failing on its planted
fault, and gave SIGNOFF PASS with the same figures (run ``signoff-1.1d``).
Release 1.0 was signed off on the layout of run ``signoff-clean``, and its
figures are given in *Tenonel-SMC release 1.0*.

1.1 Abstract
------------

The LEF abstract is a ``CLASS BLOCK`` macro with its origin at the die's
lower-left corner. The table gives its outline.

.. table:: Outline

   ================== ======================================================== ==============
   Figure             Value                                                    Run
   ================== ======================================================== ==============
   size               2,709.12 x 1,931.58 um (5.23 mm2)                        signoff-1.1c
   aspect             1.4025                                                   signoff-1.1c
   core               2,644.80 x 1,810.62 um, 32.16 um in from the east and    signoff-1.1c
                      west edges, 60.48 um from the north and south edges
   obstructions       Metal1 to TopMetal1 over the whole outline, none on      signoff-1.1c
                      TopMetal2
   pins               305 signal pins and 2 supply pins (VDD, VSS, five shapes signoff-1.1c
                      each)
   placed instances   107,174 after placement; 117,375 placed cells on the     signoff-1.1c
                      final layout as sign-off counts them
   macros             15 SRAMs (specification, Section 13)                     signoff-1.1c
   ================== ======================================================== ==============

Every signal pin carries its antenna figures in the abstract (partial
metal area, gate area and the largest area and cut ratios), so the chip's
router can check the antenna rules at the block's pins.

2 Pins
======

Signal pins lie on three edges. Chips and keystream enter on the west edge,
bytes leave on the east edge, and the rest use the south window between
1,154.56 and 1,554.56 um. Positions are the centre of each pin shape along
its edge, in um from the die's lower-left corner, as the abstract of run
``signoff-1.1c`` gives them. A bus has bit 0 at the low end of its span,
and bits rise with the position.

2.1 West edge
-------------

The west pins are Metal3 shapes 1.0 um deep (x from 0 to 1.0 um) and
0.2 um wide, on a pitch of 3.78 or 4.20 um. The table lists them from south
to north.

.. table:: West edge pins

   ========================== ======= ===================== ============================================
   Ports                      Layer   Position y (um)       Order
   ========================== ======= ===================== ============================================
   rx1_i[31:0], rx1_q[31:0]   Metal3  386.82 to 638.82      interleaved by bit, rx1_i[k] then rx1_q[k]
   ks_bits[3:0]               Metal3  953.40 to 965.58      bit 0 south
   ks_valid                   Metal3  969.78
   rx_start                   Metal3  973.56
   rx_valid                   Metal3  977.76
   rx0_i[31:0], rx0_q[31:0]   Metal3  1,292.34 to 1,544.34  interleaved by bit, rx0_i[k] then rx0_q[k]
   ========================== ======= ===================== ============================================

2.2 East edge
-------------

The east pins are Metal3 shapes 1.0 um deep (x from 2,708.12 to
2,709.12 um) and 0.2 um wide. The table lists them from south to north.

.. table:: East edge pins

   ================ ======= =====================
   Ports            Layer   Position y (um)
   ================ ======= =====================
   byte_data[7:0]   Metal3  943.74 to 971.46
   byte_error       Metal3  975.66
   byte_last        Metal3  979.44
   byte_ready       Metal3  983.64
   byte_valid       Metal3  987.42
   ================ ======= =====================

2.3 South edge
--------------

The south pins are Metal4 shapes 0.2 um wide and 1.0 um deep (y from 0 to
1.0 um). ``clk_core`` sits in the middle of the edge. The register
interface lies west of it on a pitch of 1.44 um, and test, JTAG and the
core reset lie east of it on a pitch of 3.84 um. The table lists them from
west to east.

.. table:: South edge pins

   ============================== ======= ===================== ========================================
   Ports                          Layer   Position x (um)       Order
   ============================== ======= ===================== ========================================
   axi_araddr[11:0]               Metal4  1,197.60 to 1,213.44  bit 0 west
   axi_arready                    Metal4  1,214.88
   axi_arvalid                    Metal4  1,216.32
   axi_awaddr[11:0]               Metal4  1,217.76 to 1,233.60  bit 0 west
   axi_awready                    Metal4  1,235.04
   axi_awvalid                    Metal4  1,236.48
   axi_bready                     Metal4  1,237.92
   axi_bresp[1:0]                 Metal4  1,239.36 to 1,240.80  bit 0 west
   axi_bvalid                     Metal4  1,242.24
   axi_rdata[31:0]                Metal4  1,243.68 to 1,288.32  bit 0 west
   axi_rready                     Metal4  1,289.76
   axi_rresp[1:0]                 Metal4  1,291.20 to 1,292.64  bit 0 west
   axi_rvalid                     Metal4  1,294.08
   axi_wdata[31:0]                Metal4  1,295.52 to 1,340.16  bit 0 west
   axi_wready                     Metal4  1,341.60
   axi_wstrb[3:0]                 Metal4  1,343.04 to 1,347.36  bit 0 west
   axi_wvalid                     Metal4  1,348.80
   irq                            Metal4  1,350.24
   rst_axi_n                      Metal4  1,351.68
   clk_axi                        Metal4  1,353.12
   clk_core                       Metal4  1,354.56              middle of the edge
   rst_core_n                     Metal4  1,358.40
   test_mode                      Metal4  1,362.24
   scan_en                        Metal4  1,366.08
   scan_in[19:0], scan_out[19:0]  Metal4  1,369.92 to 1,519.68  interleaved by chain, scan_in[k] then
                                                                scan_out[k], 7.68 um a chain
   tck                            Metal4  1,523.52
   tdi                            Metal4  1,527.36
   tdo                            Metal4  1,531.20
   tms                            Metal4  1,535.04
   trst_n                         Metal4  1,538.88
   ============================== ======= ===================== ========================================

3 Supplies
==========

3.1 Taps
--------

The block's grid is a TopMetal1 ring with TopMetal1 straps at a 100 um
pitch, Metal1 rails and Metal5 straps over the SRAMs (specification,
Section 15.3). VDD is the outer ring and VSS the inner one. Each rail has
five taps, TopMetal1 pin shapes of 20 um along the edge by 24 um across it
on the ring's north and south sides, with the rails alternating along each
edge. The table gives each tap's centre and its band across the edge,
from the abstract of run ``signoff-1.1c``.

.. table:: Supply taps, TopMetal1

   ===== ====== =========================== =====================
   Rail  Edge   Tap centres x (um)          Band y (um)
   ===== ====== =========================== =====================
   VDD   north  274.24, 1,354.56, 2,434.88  1,903.10 to 1,927.10
   VDD   south  814.40, 1,894.72            4.48 to 28.48
   VSS   north  819.60, 1,889.52            1,876.10 to 1,900.10
   VSS   south  284.64, 1,354.56, 2,424.48  31.48 to 55.48
   ===== ====== =========================== =====================

3.2 Chip straps on TopMetal2
----------------------------

The chip's TopMetal2 strap of each rail must cover each of that rail's five
taps and join it with TopVia2 cuts inside the 20 x 24 um shape. The block
is fed only there. Its IR drop analysis takes ideal supplies at these ten
shapes (Section 8.3), so the drop of the chip grid down to the taps comes
on top of the block's own.

On each edge the two rails lie in separate bands, so a strap along an edge
over one band meets only its own rail's taps. Across the block a tap of
one rail on the north edge lies over or beside a tap of the other rail on
the south edge. VDD at 274.24 um on the north edge overlaps VSS at
284.64 um on the south edge, and VDD north and VSS south both sit at
1,354.56 um. A TopMetal2 strap that runs from a north tap to the south edge
therefore ends before it reaches a tap of the other rail.

The block holds no TopMetal2 shape. The project's density check of the
final GDS finds TopMetal2 empty, sign-off finds no net above TopMetal1
(run ``signoff-1.1c``), and the abstract has no TopMetal2 obstruction.
TopMetal2 over the block is the chip's, for its straps and its fill, and
TopMetal2 density is a chip-level item. The block's TopMetal1 is filled to
43.6% of the die by the block itself (run ``signoff-1.1c``) and the
abstract obstructs it, so the chip adds no TopMetal1 over the block.

4 Clocks
========

4.1 clk_core
------------

``clk_core`` runs at 160 MHz (6.25 ns) and shares the chip's clock tree
with the front end and MAC registers. The block's tree starts at the
``clk_core`` pin and reaches 17,288 sinks, 46 of them SRAM clock pins (run
``signoff-1.1c``). For balancing, the chip's tree takes the block's pin as
a sink whose insertion delay is the block's own, so that the front end and
MAC registers are clocked with the block's registers. The port budgets of
Section 5 count from the mean arrival at the block's registers, which is
the point that the chip balances to.

The table gives the insertion delay at each corner in run
``signoff-1.1c``. The project's clock check measures the latest and
earliest sink at the slow corner only, so its figure at the typical and
fast corners is missing. Sign-off gives the mean arrival at the registers
at each corner. The Liberty views carry the tree as a clock-tree path of
the ``clk_core`` pin, given here at an input transition of 0.0966 ns for a
rising edge.

.. table:: clk_core insertion delay (ns), run signoff-1.1c

   ================ ============================== ======================== ==========================
   Corner           Latest (earliest), project's   Mean at the registers,   Liberty max (min)
                    check                          sign-off                 clock-tree path
   ================ ============================== ======================== ==========================
   slow_1p08V_125C  2.253 (1.748), skew 0.505      1.914                    2.134 (1.634)
   typ_1p20V_25C    not measured (the check runs   1.217                    1.389 (1.047)
                    at the slow corner only)
   fast_1p32V_m40C  not measured (the check runs   0.824                    0.963 (0.715)
                    at the slow corner only)
   ================ ============================== ======================== ==========================

The limit is 3.0 ns at the slow corner. The SRAM clock pins are aimed
0.2 ns ahead of the registers on purpose, and may be clocked up to 0.3 ns
early (specification, Section 16). The project's clock check finds them
from 0.238 ns ahead of to 0.097 ns after its mean register arrival of
1.986 ns at the slow corner (run ``signoff-1.1c``). One macro pin, the
port A BIST clock pin of survivor bank 2, is therefore 0.097 ns after the
mean. The functional clock pins of the SRAMs lie 0.046 to 0.238 ns ahead
of the mean. The least early of them is port A of survivor bank 1, and
that bank's read path holds the block's worst setup slack (Section 10).

Sign-off's clock slew is at most 111.42 ps against 150 ps at the typical
corner, and the ``clk_core`` registers at the ports lie within 0.076 ns of
the mean arrival at the slow corner against 0.5 ns (run ``signoff-1.1c``).

4.2 clk_axi and tck
-------------------

``clk_axi`` is ``clk_core`` divided by two outside the block, with rising
edges aligned, and is timed as synchronous with it. The block's
``clk_axi`` tree is balanced to the ``clk_core`` arrival at the 591
crossing registers. The chip delivers both clocks to the block's pins with
their rising edges aligned. The block's timing takes both pins at the same
time, so any skew that the chip leaves between the two pins is taken from
the crossing paths, whose own slack has not been reported apart from the
block's worst (setup +0.063 ns, hold +0.071 ns, run ``signoff-1.1c``).

``tck`` (20 MHz) is asynchronous to both. Its crossings pass two-flop
synchronizers or registers held by a synchronized handshake, bounded to one
``clk_core`` period. The table gives the figures of both trees. The latest
and earliest sinks and the gap come from the project's clock check, and
the means at the registers from sign-off.

.. table:: clk_axi and tck trees (ns)

   ======================================================== ============================================ ==============
   Figure                                                   Value                                        Run
   ======================================================== ============================================ ==============
   clk_axi latest (earliest), slow                          2.006 (1.978), 607 sinks                     signoff-1.1c
   clk_axi gap to clk_core at the crossing registers, slow  -0.003 (means 1.992 and 1.995, limit 0.10)   signoff-1.1c
   clk_axi mean at the registers, slow / typ / fast         1.895 / 1.177 / 0.783                        signoff-1.1c
   tck latest (earliest), slow                              0.714 (0.703), 50 sinks                      signoff-1.1c
   tck mean at the registers, slow / typ / fast             0.675 / 0.421 / 0.277                        signoff-1.1c
   ======================================================== ============================================ ==============

5 Port budgets
==============

The block's constraints assume the budgets below at the chip. An input
budget is the latest arrival at the pin after the reference edge, and an
output budget is the time that the chip takes after the pin before the
next reference edge, both in percent of the reference clock's period.
Every budget except the JTAG data pins counts from the mean arrival of the
reference clock at the block's registers. The minimum delay is 0 on every
port, and every input is driven by ``sg13g2_buf_2`` into the pin and every
output loads 20 fF.

.. table:: Port budgets in func and mbist

   ================== ============================== =============== =============== ==================================
   Interface          Ports                          Input           Output          Reference
   ================== ============================== =============== =============== ==================================
   Soft chips         rx_valid, rx_start, rx0_*,     35.2% (2.2 ns)                  clk_core, mean at the registers
                      rx1_*
   Keystream          ks_valid, ks_bits              40% (2.5 ns)                    clk_core, mean at the registers
   Decoded bytes      byte_ready in, byte_valid,     49.6% (3.1 ns)  49.6% (3.1 ns)  clk_core, mean at the registers
                      byte_data, byte_last and
                      byte_error out
   Registers          axi_*, irq                     44.8% (5.6 ns)  44.8% (5.6 ns)  clk_axi, mean at the registers
   JTAG               tms and tdi in, tdo out        50% (25 ns)     20% (10 ns)     tck, at the pin
   JTAG reset         trst_n                         40% (20 ns)                     tck, mean at the registers,
                                                                                     checked by recovery and removal
   Scan               scan_in, scan_out              40%             40%             the clock of the chain's registers
                                                                                     (2.5 ns on clk_core, 5.0 ns on
                                                                                     clk_axi)
   Test control       scan_en, test_mode             40%                             clk_core and clk_axi, each at 40%
                                                                                     of its period
   Functional resets  rst_core_n, rst_axi_n          asynchronous                    own clock, the pin to its
                                                                                     synchronizer within one period
                                                                                     (6.25 or 12.5 ns), no hold check
   ================== ============================== =============== =============== ==================================

In shift every clock runs at 50 ns, and every port, the functional resets
included, is held to 40% of that period (20 ns) against its own clock.
The tester then drives each reset in step with its clock, since
``test_mode`` bypasses the reset synchronizers.

Sign-off's constraint check holds every input and output budget, the
``trst_n`` input included, at three corners in func, shift and mbist. The
``trst_n`` release is also timed at the TAP registers by recovery and
removal, and both pass (Section 10).

6 Resets
========

Each clock has its own active-low reset. The functional resets are
asynchronous at the pin and sampled by a two-flop synchronizer in their
own domain, both when asserted and when released. A domain enters reset at
the second rising edge of its clock after its pin falls and leaves it at
the second rising edge after the pin rises, so the clock must run for a
reset to act. ``trst_n`` resets the TAP asynchronously and is released
directly. The table gives each reset's domain and effect (specification,
Section 10.2, and interface, Section 8.4).

.. table:: Resets

   ============ ========== ======================================================================
   Reset        Domain     Effect
   ============ ========== ======================================================================
   rst_core_n   clk_core   Resets the datapath, MBIST and the core part of the register file.
                           byte_valid is low and chips are neither taken nor counted, while AXI
                           transfers go on.
   rst_axi_n    clk_axi    Resets the register file, ENABLE and the pending commit, and holds the
                           AXI ready outputs low. Frames already accepted decode to the end.
   trst_n       tck        Puts the TAP in Test-Logic-Reset with IDCODE selected, with tdo at 0.
                           A running MBIST finishes.
   ============ ========== ======================================================================

Each reset acts alone and never disturbs a running domain, so the chip may
assert and release the three resets in any order. At power-up the chip
holds each reset low while its clock runs for at least two rising edges.
After ``rst_axi_n`` is released, software writes ENABLE again before frames
are accepted. An access in the first cycle after a domain leaves reset is
served normally. A core reset clears the MBIST results.

7 Test
======

7.1 Scan
--------

Every functional flip-flop on ``clk_core`` and ``clk_axi`` is a scan
flip-flop on one of 20 chains, one clock domain a chain, stitched by
location after the first global placement. ``scan_in[k]`` feeds chain
``k`` and ``scan_out[k]`` ends it, and no chain inverts. The table gives
the chains, with the lengths that the scan shift simulation found on the
final netlist (``make signoff``, run ``signoff-1.1c``). The layout check
of the final database finds the same split. The stitch stage gives the
chains to the ports in the order of their registers' mean x position after
placement, so the port of the ``clk_axi`` chain follows the layout. It is
port 10 in this layout and was port 11 in release 1.0.

.. table:: Scan chains

   ============================== ========= =========== ==============
   Ports                          Clock     Flip-flops  Run
   ============================== ========= =========== ==============
   scan_in[10], scan_out[10]      clk_axi   607         signoff-1.1c
   ports 0, 2, 5, 8, 11, 14, 17   clk_core  898 each    signoff-1.1c
   the other 12 ports             clk_core  897 each    signoff-1.1c
   all 20 chains                            17,657      signoff-1.1c
   ============================== ========= =========== ==============

Shift runs every clock at 20 MHz with ``test_mode`` at 1 and ``scan_en``
at 1. ``test_mode`` forces the clock gates on, bypasses the reset
synchronizers and holds the SRAMs disabled. The 50 flip-flops of the
``tck`` domain are not on the chains and are tested through the TAP, and
the spare flip-flops are off the chains. The release holds no test
patterns, and stuck-at coverage has not been measured.

7.2 Memory BIST
---------------

MBIST is started through the TAP. It waits until the datapath is idle,
keeping the receiver disarmed meanwhile, then runs March C- on all 15
SRAMs at once, and a second time on the LLR banks with their reads through
port B, in about 5,140 ``clk_core`` cycles. The chip starts it with
instruction MBIST_CTRL and a 1 shifted into its one-bit register, and reads
BUSY, DONE and one fail bit per macro with MBIST_STATUS, where the fail bit
of macro ``m`` is bit ``m + 2``. The same results read through the register
file (STATUS bits 4 to 6, MBIST_RESULT and the interrupt bit MBIST_DONE).
The table gives the macro numbering.

.. table:: Macro numbering of the MBIST results

   ========== ========================= ================================
   Macro bits Macros                    Kit macro
   ========== ========================= ================================
   7:0        LLR banks 0 to 7          RM_IHPSG13_2P_256x32_c2_bm_bist
   10:8       survivor banks 0 to 2     RM_IHPSG13_1P_64x64_c2_bm_bist
   12:11      noise windows 0 and 1     RM_IHPSG13_1P_256x16_c2_bm_bist
   14:13      codeword buffers 0 and 1  RM_IHPSG13_1P_256x16_c2_bm_bist
   ========== ========================= ================================

After MBIST the SRAM contents are undefined, and the next frame decodes
normally. A start raised during ``test_mode`` acts after it.

The fault classes that the test detects are listed in *Tenonel-SMC
specification*, Section 11. ``make mbist-faults`` plants faults of each
class into the kit's SRAM simulation models from the testbench, on the RTL
and on the final netlist, starts MBIST through the TAP and reads the
result through the TAP and the register file. The table gives its runs.
In run ``signoff-1.1c`` the 40 runs and the check that every macro carries
an injector passed on the RTL and on the final netlist (41 of 41 each),
and the self-test's two runs failed as planted.

.. table:: MBIST fault runs

   ================================ ============================================= ===========================
   Runs                             Faults                                        Expected fail bits
   ================================ ============================================= ===========================
   fault-free                       none                                          none
   6 classes in LLR banks, port A   stuck-at-0 and -1, rising and falling         the faulty bank's bit
                                    transition, address alias, coupling
   6 classes behind port B          the same, seen through port B alone           the faulty bank's bit
   6 classes in survivor banks      the same                                      the faulty bank's bit
   6 classes in 1P_256x16 buffers   the same                                      the faulty buffer's bit
   15 single macros                 one stuck-at cell in each macro               that macro's bit alone
   ================================ ============================================= ===========================

7.3 Test access port
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0101, and Test-Logic-Reset selects IDCODE. Shift-DR shifts towards
``tdo``, least significant bit first, and ``tdo`` changes on the falling
edge of ``tck``. The table gives the instructions.

.. table:: TAP instructions

   ====== ============= ======== ======================================================
   Code   Name          DR bits  Data register
   ====== ============= ======== ======================================================
   0001   IDCODE        32       0x15C31001
   1000   MBIST_CTRL    1        Update-DR with 1 requests a start, Capture-DR captures
                                 BUSY
   1001   MBIST_STATUS  17       bit 0 BUSY, bit 1 DONE, bits 16:2 fail bit per macro
   1111   BYPASS        1        bypass register, captures 0
   other  BYPASS        1        as BYPASS
   ====== ============= ======== ======================================================

8 Power
=======

8.1 Peak window
---------------

The power workload is the bench run ``test=workload``, 378,443.75 ns or
60,551 ``clk_core`` cycles. Its peak window, in which both decoders work on
one long block while the rakes and the combiner take the next frame, is
printed by the bench as ``FIGURE power_from_ns`` 183,581.2 and
``FIGURE power_to_ns`` 192,331.2, that is 8,750 ns or 1,400 cycles (run
``signoff-1.1c``).

Sign-off takes power over that window, at the typical corner in func,
from the activity of the final netlist with its extracted parasitics. The
table gives the figures. The activity comes from a run without cell
delays, so glitch power is left out. The whole workload has not been
measured on this layout. An earlier layout of release 1.0 drew 255.37 mW
over it (run ``signoff-sixth``).

.. table:: Power over the peak window, typ_1p20V_25C

   ============================================ ================================== ==============
   Figure                                       Value                              Run
   ============================================ ================================== ==============
   total                                        304.66 mW                          signoff-1.1c
   internal / switching / leakage               237.85 / 66.77 / 0.048 mW          signoff-1.1c
   clock / sequential / combinational / macros  56.68 / 195.72 / 34.79 / 17.46 mW  signoff-1.1c
   energy over the window                       2,665.8 nJ                         signoff-1.1c
   ============================================ ================================== ==============

8.2 Leakage
-----------

Each timing model carries the block's leakage at its corner as
``cell_leakage_power``. The figure is the total leakage of the router's
power report in the session that writes the func model, on the final
database with only that corner's cell and SRAM libraries loaded, and the
shift model of the corner carries the same figure. At the typical corner
it agrees with sign-off's power report. The table gives it per corner, for
the views of the layout of run ``signoff-1.1c``.

.. table:: Leakage per corner

   ================ ========== ================================================
   Corner           Leakage    Source
   ================ ========== ================================================
   slow_1p08V_125C  0.140 mW   timing models, run signoff-1.1c
   typ_1p20V_25C    0.048 mW   timing models and sign-off's power report, run
                               signoff-1.1c
   fast_1p32V_m40C  0.134 mW   timing models, run signoff-1.1c
   ================ ========== ================================================

8.3 Static IR drop
------------------

The limit is 2% at 1.25 times the peak window's power, which is 1.6% at
the window's own power, since static drop is linear in current. Sign-off
reads 1.3974% (16.8 mV) on VDD and 1.0297% (12.4 mV) on VSS over the peak
window at 304.66 mW, with ideal supplies at the five taps of each rail
(run ``signoff-1.1c``). Both worst points lie at the west edge, on VDD at
(35.0, 706.7) um and on VSS at (39.0, 1,080.8) um, as sign-off's ir check
reports them. They are about 1,040 um and 1,070 um in a straight line from
the nearest tap of their rail.

9 Views
=======

9.1 How each view was made
--------------------------

``make views`` builds the hand-off views from the final database, after
the fill cells, the GDS merge and the metal fill (the ``final`` stage),
and ``build/views`` holds them. ``make eco-views`` builds those of release
1.2 the same way from the ECO's database into ``build/metal_eco/views``,
and they are the views to hand off. Their constraints count the port
budgets of ``clk_core`` from the functional register
``u_comb.g_bank[7].u_bank.a_dout[13]$_DFF_PP0_``, where release 1.1's took
the spare flip-flop ``spare_9_3_0``, because a later ECO may use a spare.
That register's clock arrival lies within 1.4 ps of the mean at both
corners, as the spare's did. The views described below are those of the
layout of run ``signoff-1.1c``. That run found the views stage built from
the same files and did not write it again, and its ``make check-views``
holds the abstract to the final DEF and the Liberty pins to the netlist
(36 of 36 items). The table gives each view and how it was made.

.. table:: Hand-off views

   ========================== ============================================ ================================================================
   View                       File                                         Made
   ========================== ============================================ ================================================================
   netlist                    tenonel_smc.v                                written from the final database, with the spares, decap and fill
                                                                           cells
   abstract                   tenonel_smc.lef                              LEF abstract of the final database, obstructions over the whole
                                                                           outline on Metal1 to TopMetal1
   layout                     tenonel_smc.gds                              copy of the filled final GDS, the one that sign-off read
   constraints                tenonel_smc.func.sdc, .shift.sdc, .mbist.sdc one per mode, written from the final database as the clock tree
                                                                           left it, with propagated clocks and the budgets referenced to a
                                                                           register clock pin at the mean arrival
   parasitics, typical        tenonel_smc.typ.spef                         OpenROAD's extraction of the final DEF, the extractor that
                                                                           sign-off runs, with the platform's rules and the technology's
                                                                           cut resistance
   parasitics, slow and fast  tenonel_smc.slow.spef, .fast.spef            the typical SPEF with its capacitance unit scaled by 1.12 and 0.88,
                                                                           as sign-off scales its slow and fast corners
   timing models              tenonel_smc.func.slow.lib, .func.typ.lib,    one per mode and corner, each written by the router in a session
                              .func.fast.lib, .shift.slow.lib,             of its own with only that corner's cell and SRAM libraries, from
                              .shift.typ.lib, .shift.fast.lib              that corner's SPEF and the mode's constraints without
                                                                           set_driving_cell (work/tenonel_smc.model.sdc), with the die area
                                                                           and the corner's leakage (Section 8.2)
   ========================== ============================================ ================================================================

The constraints drive every input through ``sg13g2_buf_2``, and a model
lumps the port net into the pin's capacitance. Each model session
therefore times the driving cell on the extracted net and on the lumped
pin, and takes the difference out of each data input's setup and hold
values. In the views of run ``signoff-1.1c`` this moves a func input by at
most 0.4 ps and ``scan_en`` in shift by up to 3.8 ps.

The SRAM libraries of the fast models are the kit's fast_1p32V_m55C views,
while the cells are at fast_1p32V_m40C. The mbist mode has no model.

A chip team reads one model for each scene, the func or shift model of
the corner being timed, and instantiates it as the cell ``tenonel_smc``.
Each model holds the ``clk_core`` tree as a clock-tree path of its clock
pin and a ``minimum_period`` on ``clk_core``. Its setup and hold values
already hold the block's 5% derates, while its delay arcs hold none, so
the chip's own derates are applied to the model instance as to any cell.
The port budgets of Section 5 then apply at the model's pins.

The functional resets ``rst_core_n`` and ``rst_axi_n`` are bounded in func
by ``set_max_delay`` of one period of their own clock with
``-ignore_clock_latency`` and no hold check, as the block's constraints
bound them (Section 5). The func models' setup values at these pins hold
no clock insertion, so they are exact under that bound. Timed instead
against a clock edge as a plain input, they are pessimistic by the early
insertion to the synchronizer, 1.68 and 1.71 ns at the slow corner, 1.07
and 1.06 ns at the typical and 0.72 and 0.70 ns at the fast corner (views
of run ``signoff-1.1c``).

The block's own flat timing counts each port against a register clock pin
inside the block (the mean-arrival budgets of Section 5) and removes the
clock reconvergence pessimism of the tree that the port path shares with
that pin. A model cannot carry that credit, since at the chip the
reference register lies off the block's tree. At a port the model is
therefore pessimistic against the block's flat timing by up to 0.151 ns at
the slow corner, 0.093 ns at the typical and 0.061 ns at the fast corner,
each at ``irq`` (run ``signoff-1.1c``).

9.2 What is not signed off
--------------------------

Sign-off reads the final DEF and GDS and the synthesized netlist, not the
views, so what the chip uses of the views beyond that layout is not signed
off. The project's own check of the timing models stands in for part of
it. ``make check-models`` times each model in a wrapper and the final netlist
of the views flat with that corner's SPEF, both in the router and under
the same constraints, and compares the setup and hold slack at every port.
The flat side is timed without clock reconvergence pessimism removal
(Section 9.1). The port limit is 10 ps. The ``minimum_period`` of
``clk_core`` is compared with the flat run's period less its worst
``clk_core`` register setup slack, with credit, and in func at the slow
corner also with sign-off's period less its setup slack of +0.063284 ns
(run ``signoff-1.1c``). ``make signoff`` runs the check after the whole
sign-off run. The table gives its result in run ``signoff-1.1c``.

.. table:: Timing models against flat timing, run signoff-1.1c

   ====== ====== =============== =========== ==================== ====================================
   Mode   Corner Ports over      Largest gap Largest credit (ns)  clk_core minimum_period (ns)
                 10 ps (of 302)  (ns)
   ====== ====== =============== =========== ==================== ====================================
   func   slow   0               -0.0043     0.151                6.1870, flat 6.1870, sign-off 6.1867
   func   typ    0               -0.0034     0.093                3.9388, flat 3.9388
   func   fast   0               -0.0030     0.061                2.6313, flat 2.6313
   shift  slow   0               -0.0043     0.151                6.1870, flat 6.1870
   shift  typ    0               -0.0034     0.093                3.9388, flat 3.9388
   shift  fast   0               -0.0030     0.061                2.6313, flat 2.6313
   ====== ====== =============== =========== ==================== ====================================

``make check-models-selftest`` moves one input's setup arc of the slow func
model to another input and raises a third input's capacitance tenfold. In
run ``signoff-1.1c`` it moved the arc of ``axi_araddr[10]`` to
``axi_araddr[11]`` and raised the capacitance of ``axi_araddr[2]``, and the
check found both faults. The following remains open:

- The models were compared with the block's flat timing in the router, not
  with sign-off's timer, except for the slow ``minimum_period`` of
  ``clk_core``, which lies 0.3 ps over sign-off's. The models of the mbist
  mode were not written, and no model was timed at the chip.
- The models leave out path exceptions with ``-through`` or ``-to``, so they
  can be tighter than the block.
- The constraints time ``scan_in[10]`` and ``scan_out[10]``, the ports of
  the ``clk_axi`` chain in this layout (Section 7.1), against ``clk_core``,
  since the fan-out query that gives a chain its clock is not a command of
  the router, OpenROAD or sign-off's timer. The models relate both ports
  to ``clk_axi``, the clock of the chain's registers, and agree with the
  flat timing of the constraints as written within 3 ps.
- DRC and LVS take the inside of the 15 SRAMs as black boxes.
- TopMetal2 density and the drop of the chip grid down to the taps are
  left to the chip (Section 3).

10 Tapeout checklist
====================

The table gives each tapeout item with its limit, the figure measured on
the final database, the check that measured it and the run. A sign-off
item is named as sign-off names its check (``slack``, ``ir``, ``drc``), and
a project check by its make target. Every figure is measured on the final
database of release 1.2 in run ``signoff-1.2``, or on the RTL and netlists
of that run, unless the Run column names another run. Setup figures are the worst of
setup, recovery and output setup, and hold figures the worst of hold,
removal and output hold, as sign-off reports them.

.. table:: Tapeout checklist

   =========================== ============================== ======================================== ================== ==============
   Item                        Limit                          Figure                                   Check              Run
   =========================== ============================== ======================================== ================== ==============
   Metal-only ECO              no cell added, removed, moved  0, 0, 0 and 0 cells, 9 nets rerouted,    frozen, make       signoff-1.2
                               or resized; ports, placement,  frozen 15 of 15; every other net wired   eco-nets, make
                               base layers, pins, outline and as in release 1.1; masks Via1, Metal2,   eco-masks
                               clock tree kept                Via2 and Metal3 changed
   ECO patch                   changed RTL and patched        56,853 of 56,853 compare points match    make eco-patch,    signoff-1.2
                               netlist agree; changed logic   on 4,096 vectors; final netlist against  equiv, faults
                               tested                         synthesis proved; 4 of 4 mutants caught
   Setup, func, slow / fast    at least 0 ns                  +0.063 / +2.096 ns                       slack              signoff-1.2
   Hold, func, slow / fast     at least 0 ns                  +0.164 / +0.071 ns                       slack              signoff-1.2
   Setup, shift, slow / fast   at least 0 ns                  +4.371 / +4.633 ns                       slack              signoff-1.2
   Hold, shift, slow / fast    at least 0 ns                  +0.268 / +0.078 ns                       slack              signoff-1.2
   Setup, mbist, slow / fast   at least 0 ns                  +0.063 / +2.096 ns                       slack              signoff-1.2
   Hold, mbist, slow / fast    at least 0 ns                  +0.164 / +0.071 ns                       slack              signoff-1.2
   Port budgets, soft chips    35.2% in (2.2 ns)              held at 3 corners in each mode           sdc                signoff-1.2
   Port budgets, keystream     40% in (2.5 ns)                held at 3 corners in each mode           sdc                signoff-1.2
   Port budgets, decoded bytes 49.6% in and out (3.1 ns)      held at 3 corners in each mode           sdc                signoff-1.2
   Port budgets, registers     44.8% in and out (5.6 ns)      held at 3 corners in each mode           sdc                signoff-1.2
   Port budgets, JTAG          50% in, 20% out, at the TCK    held at 3 corners in each mode           sdc                signoff-1.2
                               pin
   Port budgets, trst_n        40% in of the TCK period       held at 3 corners in each mode, removal  sdc, slack         signoff-1.2
                                                              +0.264 ns at fast, recovery to the TDO
                                                              register +4.371 ns at slow
   Port budgets, scan and test 40% of the clock               held at 3 corners in each mode           sdc                signoff-1.2
   clk_core insertion delay    at most 3.0 ns, slow           2.253 ns, skew 0.505 ns                  make check-clock   signoff-1.2
   clk_axi balance             at most 0.10 ns                -0.003 ns at 591 crossing registers      make check-clock   signoff-1.2
   Outline                     5,232,000 to 5,233,000 um2,    5,232,882 um2 (2,709.12 x 1,931.58 um)   goals              signoff-1.2
                               the outline frozen at RTL
                               freeze
   Aspect                      1.4 (1.386 to 1.414)           1.4025                                   goals              signoff-1.2
   Starting utilization        62% +- 1                       62.5%                                    make check-final   signoff-1.2
   Pin edges                   chips and keystream west,      pass                                     make check-final   signoff-1.2
                               bytes east, the rest in the
                               south window
   Routing layers              Metal1 to TopMetal1, no        pass, and 0 wire on TopMetal2            make check-final,  signoff-1.2
                               TopMetal2                                                               routing
   Supply taps                 five TopMetal1 taps per rail,  pass                                     make check-final,  signoff-1.2
                               VDD 3 north and 2 south, VSS 2                                          make check-views
                               north and 3 south, alternating
   Static IR drop, VDD         at most 1.6% over the peak     1.3974% (16.8 mV)                        ir                 signoff-1.2
                               window
   Static IR drop, VSS         at most 1.6% over the peak     1.0297% (12.4 mV)                        ir                 signoff-1.2
                               window
   Antenna                     0 nets                         0 nets                                   antenna            signoff-1.2
   Density, Metal1 to Metal5   35 to 60% of the die, 25 to    38.2% (Metal2) to 48.1% (Metal1) of the  make check-density signoff-1.2
                               75% of each 800 um window      die, windows 30.1 to 50.8%
   Density, TopMetal1          25 to 70% of the die           43.6%                                    make check-density signoff-1.2
   Fill width and space        1.0 and 0.42 um (TopMetal1 5.0 0 narrow, 0 close shapes on every layer  make check-density signoff-1.2
                               and 3.0 um)
   TopMetal2                   no block shape, density the    0 shapes                                 make check-density signoff-1.2
                               chip's
   Decap share                 at least 8% of the rows        9.04%                                    make check-cells   signoff-1.2
   Decap spread                no 100 um square of rows       decap in each of 33,668 windows of 100   make check-cells   signoff-1.2
                               without decap                  um that are at least half rows
   Spare share                 at least 1% of the instances   1.17% (1,341 free of 1,344 in 96 groups) make check-cells   signoff-1.2
   Spare distance              at most 200 um to a group      165.5 um                                 make check-cells   signoff-1.2
   DRC, filled final GDS       0 violations                   0 (862 rules of the kit's deck)          drc                signoff-1.2
   LVS, filled final GDS       0 faults                       0 (254,993 instances, 136,274 nets, 307  lvs                signoff-1.2
                                                              ports)
   Scan chains                 20, one domain each, at most   19 of 897 or 898 on clk_core, 1 of 607   make check-final   signoff-1.2
                               1,000 flip-flops               on clk_axi (port 10)
   Scan shift simulation       every chain shifts its length  20 of 20 on the final netlist            make scan-shift    signoff-1.2
   MBIST of all 15 macros      every fail bit 0               test=mbist passes on the RTL, the        bench, gatesim     signoff-1.2
                                                              synthesized and the final netlist
   MBIST fault detection       every planted fault of a       41 of 41 on the final netlist (40 fault  make mbist-faults  signoff-1.2
                               detected class caught          runs and the injector check)
   Timing models               0 ports over 10 ps, minimum    0 of 302 ports in 6 scenes, 6.1870       make check-models  signoff-1.2
                               period within 10 ps            against 6.1867 ns
   Supply current density      at most the LEF's DC limit at  Metal1 rail 80.4%, TopVia1 86.4%,        make check-em      signoff-1.2
                               1.25 times the window's power  nothing over
   Signal current density      no limit in the kit            not checked, since the technology LEF    none               none
                                                              gives no AC current limits
   Equivalence                 final netlist proved equal to  final netlist against synthesis: 54 of   equiv, rtl         signoff-1.2
                               synthesis, synthesis against   54 outputs and 17,707 of 17,707
                               the RTL proved, or random runs registers proved. Synthesis against the
                               where the proof is incomplete  RTL: 54 of 54 outputs and 16,782 of
                                                              17,776 registers proved, the other 994
                                                              with 0 differences in 64 random runs of
                                                              20,000 cycles
   Gate-level runs             all pass                       24 of 24                                 gatesim            signoff-1.2
   Coverage                    at least 90% of lines and      99.7% and 99.3%                          coverage           signoff-1.2
                               branches
   Mutants                     at least 85% of all, 70% of    29 of 30, 20 of 20, and the survivor     mutants, make      signoff-1.2,
                               control                        changes no output of the unit that reads mutant-proof       mutant-proof
                                                              it
   Throughput                  4 chips per chain per cycle    4.0                                      bench, goals       signoff-1.2
   Noise-floor loop            at most 20 cycles              bound held in all 12 bench runs          bench              signoff-1.2
   =========================== ============================== ======================================== ================== ==============

The noise-floor bound is checked by an assertion in each tracker, in every
bench run on the RTL. The built latency of 6 cycles (specification,
Section 14) is not measured by a recorded run. Both equivalence checks
hold ``scan_en`` at 0 and leave the 20 ``scan_out`` ports uncompared, so
the scan path rests on the scan shift simulation. The two surviving
mutants lie in the RS decoder and the LLR reader, whose RTL is unchanged
since run ``mutant-proof``.

Every row with a limit is met. Signal current density is not checked,
because the technology LEF gives no AC current limit. The MBIST of release
1.0 missed four faults behind port B of the LLR banks (36 of 40, run
``mbist-faults``), and the MBIST of this layout catches them.

In run ``signoff-1.2`` every project check passed and failed on its
planted fault, except ``make eco-patch``, which stopped on a missing output
folder before its proof. Commit ``8fa7d81`` makes the folder, and the check
and its self-test then passed alone on the same layout. ``make
eco-patch-equiv``, which proves the patched netlist equal to the changed
RTL, is not part of ``make signoff``; its self-test against release 1.1's
netlist ends undecided.

Each project check of run ``signoff-1.1c`` failed on its planted fault but
one. The self-test of ``make check-em`` found its narrowed tap and its
doubled current, and missed its third fault, a row of sign-off's current
file moved 1 um north, because on this layout the moved segment still met
a wire of its net. That fault now moves the segment 5 mm north, beyond the
die (commit ``3d97640``). In run ``signoff-1.1d``, on the same layout, the
self-test found all three planted faults.
