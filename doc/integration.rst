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

Release 1.3 is a new layout run. The combiner hands a block over to the
decoder at the admission of the block's last pair and holds the blocks
that wait for the decoder in a descriptor queue of 66 entries, which adds
2,552 flip-flops. MBIST start and status cross between ``tck`` and
``clk_core`` by a four-phase request and acknowledge, and the controller's
status reaches the TAP as one synchronized vector (*Tenonel-SMC
interface*, Section 7.1). The added flip-flops bring the scan chains from
20 to 21. The outline, the macro placement, the pin edges and the power
grid are those of release 1.1. The west band's placement limit is 74% and
the ACS box's 62%, against 60% and 55% before, so that the queue's cells
leave the centre and east rows as dense as in release 1.1. The project's
density check holds every rule of the kit's density deck but TopMetal2's
on the final GDS.

The figures below are those of the layout of release 1.3, built by commit
``de9c206``, and each names its run. Run ``flow-1.3e`` is ``make`` at 8
threads, which built that layout and its hand-off views. Run
``signoff-1.3b`` is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on the same layout, the whole sign-off with the
project's own checks beside it. Sign-off passed in run ``signoff-1.3b``
(SIGNOFF PASS, 30 checks passed, with ``frozen``, ``rebuilt``, ``levels``
and ``record`` not applicable). Of the project's own checks, ``make
check-clock`` fails on the ``clk_axi`` balance and ``make check-em`` on
the Metal1 followpin current, ``make check-final`` passes 13 items and
reports the starting utilization as open, and the other seven pass. Every
self-test found its planted faults. These three misses stand open, each
listed with its figure in ``signoff/pending`` (Section 10). The release
run, ``signoff run --release`` on the same layout, gave SIGNOFF PASS with
31 checks (run ``release-1.3``). Release 1.2's layout and
figures are given in *Tenonel-SMC release 1.2* and its runs, and those of
earlier releases in their own notes.

1.1 Abstract
------------

The LEF abstract is a ``CLASS BLOCK`` macro with its origin at the die's
lower-left corner. The table gives its outline.

.. table:: Outline

   ================== ======================================================== ==============
   Figure             Value                                                    Run
   ================== ======================================================== ==============
   size               2,709.12 x 1,931.58 um (5.23 mm2)                        flow-1.3e
   aspect             1.4025                                                   flow-1.3e
   core               2,644.80 x 1,810.62 um, 32.16 um in from the east and    flow-1.3e
                      west edges, 60.48 um from the north and south edges
   obstructions       Metal1 to TopMetal1 over the whole outline, none on      flow-1.3e
                      TopMetal2
   pins               307 signal pins and 2 supply pins (VDD, VSS, five shapes flow-1.3e
                      each)
   placed instances   119,860 after placement                                  flow-1.3e
   placed cells       129,704 on the final layout as sign-off counts them      signoff-1.3b
   macros             15 SRAMs (specification, Section 13)                     flow-1.3e
   ================== ======================================================== ==============

Every signal pin carries its antenna figures in the abstract (partial
metal area, gate area and the largest area and cut ratios), so the chip's
router can check the antenna rules at the block's pins.

2 Pins
======

Signal pins lie on three edges. Chips and keystream enter on the west
edge, bytes leave on the east edge, and the rest use the south window
between 1,154.56 and 1,554.56 um. Positions are the centre of each pin
shape along its edge, in um from the die's lower-left corner, as the
abstract of run ``flow-1.3e`` gives them. A bus has bit 0 at the low end
of its span, and bits rise with the position.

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
   scan_in[20:0], scan_out[20:0]  Metal4  1,369.92 to 1,527.36  interleaved by chain, scan_in[k] then
                                                                scan_out[k], 7.68 um a chain
   tck                            Metal4  1,531.20
   tdi                            Metal4  1,535.04
   tdo                            Metal4  1,538.88
   tms                            Metal4  1,542.72
   trst_n                         Metal4  1,546.56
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
edge. The table gives each tap's centre and its band across the edge, from
the abstract of run ``flow-1.3e``.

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
final GDS finds TopMetal2 empty, sign-off's routing check finds no signal
or supply net above TopMetal1 and 0 um of wire on TopMetal2 (both run
``signoff-1.3b``), and the abstract has no TopMetal2 obstruction.
TopMetal2 over the block is the chip's, for its straps and its fill, and
TopMetal2 density is a chip-level item. The block's TopMetal1 is filled to
43.8% of the die by the block itself (run ``signoff-1.3b``) and the
abstract obstructs it, so the chip adds no TopMetal1 over the block.

4 Clocks
========

4.1 clk_core
------------

``clk_core`` runs at 160 MHz (6.25 ns) and shares the chip's clock tree
with the front end and MAC registers. The block's tree starts at the
``clk_core`` pin and reaches 19,840 sinks, 46 of them SRAM clock pins (run
``signoff-1.3b``). For balancing, the chip's tree takes the block's pin as
a sink whose insertion delay is the block's own, so that the front end and
MAC registers are clocked with the block's registers. The port budgets of
Section 5 count from the mean arrival at the block's registers, which is
the point that the chip balances to.

The table gives the insertion delay at each corner, from the project's
clock check and sign-off in run ``signoff-1.3b`` and from the Liberty views
of run ``flow-1.3e``. The project's clock check measures the latest and
earliest sink at the slow corner only, so its figure at the typical and
fast corners is missing. Sign-off gives the mean arrival at the registers
at each corner. The Liberty views carry the tree as a clock-tree path of
the ``clk_core`` pin, given here at an input transition of 0.0966 ns for a
rising edge.

.. table:: clk_core insertion delay (ns), runs signoff-1.3b and flow-1.3e

   ================ ============================== ======================== ==========================
   Corner           Latest (earliest), project's   Mean at the registers,   Liberty max (min)
                    check                          sign-off                 clock-tree path
   ================ ============================== ======================== ==========================
   slow_1p08V_125C  2.252 (1.875), skew 0.377      1.999                    2.134 (1.795)
   typ_1p20V_25C    not measured (the check runs   1.250                    1.372 (1.131)
                    at the slow corner only)
   fast_1p32V_m40C  not measured (the check runs   0.822                    0.929 (0.743)
                    at the slow corner only)
   ================ ============================== ======================== ==========================

The limit is 3.0 ns at the slow corner. The SRAM clock pins are aimed 0.2
ns ahead of the registers on purpose, and may be clocked up to 0.3 ns
early (specification, Section 16). The project's clock check finds them
0.080 to 0.203 ns ahead of its mean register arrival of 2.078 ns at the
slow corner (run ``signoff-1.3b``), so no macro pin is clocked after the
mean. In the check's table of arrivals the functional clock pins lie 0.109
to 0.189 ns ahead of the mean, and the least early of them is port A of
survivor bank 1.

Sign-off's clock slew is at most 83.4 ps against 150 ps at the typical
corner, and the ``clk_core`` registers at the ports lie within 0.111 ns of
the mean arrival at the slow corner in func and mbist against 0.5 ns (run
``signoff-1.3b``).

4.2 clk_axi and tck
-------------------

``clk_axi`` is ``clk_core`` divided by two outside the block, with rising
edges aligned, and is timed as synchronous with it. The clock-tree stage
balances the block's ``clk_axi`` tree to the ``clk_core`` arrival at the
591 crossing registers, and left the two means at 1.787 and 1.837 ns (run
``flow-1.3e``). On the final layout the project's clock check finds
``clk_axi`` 0.258 ns ahead of ``clk_core`` at those registers, against its
limit of 0.10 ns (run ``signoff-1.3b``), so the balance is not met (Section
10). The chip delivers both clocks to the block's pins with their rising
edges aligned. The block's timing takes both pins at the same time, so any
skew that the chip leaves between the two pins is taken from the crossing
paths, whose own slack sign-off does not report apart from the block's
worst (setup +0.061 ns, hold +0.036 ns, run ``signoff-1.3b``).

``tck`` (20 MHz) is asynchronous to both. Its crossings pass two-flop
synchronizers or registers held by a synchronized handshake, bounded to one
``clk_core`` period. The table gives the figures of both trees. The latest
and earliest sinks and the gap come from the project's clock check, and
the means at the registers from sign-off.

.. table:: clk_axi and tck trees (ns)

   ======================================================== ============================================ ==============
   Figure                                                   Value                                        Run
   ======================================================== ============================================ ==============
   clk_axi latest (earliest), slow                          1.831 (1.810), 607 sinks                     signoff-1.3b
   clk_axi gap to clk_core at the crossing registers, slow  -0.258 (means 1.821 and 2.079, limit 0.10),  signoff-1.3b
                                                            not met
   clk_axi mean at the registers, slow / typ / fast         1.745 / 1.096 / 0.744                        signoff-1.3b
   tck latest (earliest), slow                              0.839 (0.827), 119 sinks                     signoff-1.3b
   tck mean at the registers, slow / typ / fast             0.788 / 0.493 / 0.327                        signoff-1.3b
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

Sign-off's constraint check holds the input and output delays of the
constraints to these budgets, the ``trst_n`` input included, at three
corners in func, shift and mbist (31 of 31 items, run ``signoff-1.3b``).
The ``trst_n`` release is also timed at the TAP registers by recovery and
removal, within sign-off's slack check, which passed (Section 10).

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
After ``rst_axi_n`` is released, software writes ENABLE again before
frames are accepted. An access in the first cycle after a domain leaves
reset is served normally. A core reset clears the MBIST results.
*Tenonel-SMC interface*, Section 7.1, gives the outcome of an MBIST start
that meets ``trst_n`` or the core reset.

7 Test
======

7.1 Scan
--------

Every functional flip-flop on ``clk_core`` and ``clk_axi`` is a scan
flip-flop on one of 21 chains, one clock domain a chain, stitched by
location after the first global placement. ``scan_in[k]`` feeds chain
``k`` and ``scan_out[k]`` ends it, and no chain inverts. The table gives
the chains with the lengths of the stitch stage (run ``flow-1.3e``). The
layout check of the final database finds the same split (run
``signoff-1.3b``), and the scan shift simulation on the final netlist
shifts each chain through exactly its length (21 of 21, run
``signoff-1.3b``). The stitch stage gives the chains to the ports in the
order of their registers' mean x position after placement, so the port of
the ``clk_axi`` chain follows the layout. It is port 11 in this layout and
was port 10 in release 1.2.

.. table:: Scan chains

   ============================== ========= =========== ==============
   Ports                          Clock     Flip-flops  Run
   ============================== ========= =========== ==============
   scan_in[11], scan_out[11]      clk_axi   607         flow-1.3e
   ports 0 and 10                 clk_core  981 each    flow-1.3e
   the other 18 ports             clk_core  980 each    flow-1.3e
   all 21 chains                            20,209      flow-1.3e
   ============================== ========= =========== ==============

Shift runs every clock at 20 MHz with ``test_mode`` at 1 and ``scan_en``
at 1. ``test_mode`` forces the clock gates on, bypasses the reset
synchronizers and holds the SRAMs disabled. The 119 flip-flops of the
``tck`` domain (run ``signoff-1.3b``) are not on the chains and are tested
through the TAP, and the spare flip-flops are off the chains. The release
holds no test patterns, so stuck-at coverage was not measured.

7.2 Memory BIST
---------------

MBIST is started through the TAP. It waits until the datapath is idle,
keeping the receiver disarmed meanwhile, then runs March C- on all 15
SRAMs at once, and a second time on the LLR banks with their reads through
port B. The chip starts it with instruction MBIST_CTRL and a 1 shifted
into its one-bit register, and reads BUSY, DONE and one fail bit per macro
with MBIST_STATUS, where the fail bit of macro ``m`` is bit ``m + 2``. The
same results read through the register file (STATUS bits 4 to 6,
MBIST_RESULT and the interrupt bit MBIST_DONE). The table gives the macro
numbering.

.. table:: Macro numbering of the MBIST results

   ========== ========================= ================================
   Macro bits Macros                    Kit macro
   ========== ========================= ================================
   7:0        LLR banks 0 to 7          RM_IHPSG13_2P_256x32_c2_bm_bist
   10:8       survivor banks 0 to 2     RM_IHPSG13_1P_64x64_c2_bm_bist
   12:11      noise windows 0 and 1     RM_IHPSG13_1P_256x16_c2_bm_bist
   14:13      codeword buffers 0 and 1  RM_IHPSG13_1P_256x16_c2_bm_bist
   ========== ========================= ================================

The start and the status cross between ``tck`` and ``clk_core`` by a
four-phase request and acknowledge, and the controller's acknowledge,
busy, done and fail bits reach the TAP as one synchronized vector. A run
therefore makes no assumption on the rate of ``tck``. A run started before
``tck`` stops completes, and reads DONE once ``tck`` runs again. With the
datapath idle a run takes 5,145 to 5,146 ``clk_core`` cycles from the
request to MBIST_DONE in STATUS, and a busy datapath adds its wait. A test
program whose ``tck`` period is longer than a run (about 32 us) reads
MBIST_STATUS twice. *Tenonel-SMC interface*, Section 7.1, gives the
handshake, the lag of the status view and the outcome of a start against
each reset.

After MBIST the SRAM contents are undefined, and the next frame decodes
normally. A start raised during ``test_mode`` acts after it.

The fault classes that the test detects are listed in *Tenonel-SMC
specification*, Section 11. ``make mbist-faults`` plants faults of each
class into the kit's SRAM simulation models from the testbench, on the RTL
and on the final netlist, starts MBIST through the TAP and reads the
result through the TAP and the register file. The table gives its runs. In
run ``signoff-1.3b`` the 40 runs and the check that every macro carries an
injector passed on the RTL and on the final netlist (41 of 41 each), and
the self-test's two runs failed as planted.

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

The power workload is the bench run ``test=workload``, 378,418.75 ns or
60,547 ``clk_core`` cycles (run ``signoff-1.3b``). Its peak window, in
which both decoders work on one long block while the rakes and the
combiner take the next frame, is printed by the bench as ``FIGURE
power_from_ns`` 183,581.2 and ``FIGURE power_to_ns`` 192,331.2, that is
8,750 ns or 1,400 cycles (run ``signoff-1.3b``).

Sign-off takes power over that window, at the typical corner in func,
from the activity of the final netlist with its extracted parasitics. The
table gives the figures, from sign-off's power report. The sequential
cells draw 66.5% of the total, the clock network 17.3%, the combinational
cells 10.7% and the SRAMs 5.5%. The activity comes from a run without cell
delays, so glitch power is left out. Power over the whole workload was not
measured on this layout, since sign-off counts activity over the peak
window only. An earlier layout of release 1.0 drew 255.37 mW over it (run
``signoff-sixth``).

.. table:: Power over the peak window, typ_1p20V_25C

   ============================================ ================================== ==============
   Figure                                       Value                              Run
   ============================================ ================================== ==============
   total                                        318.00 mW                          signoff-1.3b
   internal / switching / leakage               251.03 / 66.92 / 0.051 mW          signoff-1.3b
   clock / sequential / combinational / macros  55.02 / 211.62 / 33.89 / 17.46 mW  signoff-1.3b
   energy over the window                       2,782.5 nJ                         signoff-1.3b
   ============================================ ================================== ==============

8.2 Leakage
-----------

Each timing model carries the block's leakage at its corner as
``cell_leakage_power``. The figure is the total leakage of the router's
power report in the session that writes the func model, on the final
database with only that corner's cell and SRAM libraries loaded, and the
shift model of the corner carries the same figure. At the typical corner
it agrees with sign-off's power report (0.051 mW, run ``signoff-1.3b``).
The table gives it per corner, for the views of run ``flow-1.3e``.

.. table:: Leakage per corner

   ================ ========== ================================================
   Corner           Leakage    Source
   ================ ========== ================================================
   slow_1p08V_125C  0.152 mW   timing models, run flow-1.3e
   typ_1p20V_25C    0.051 mW   timing models, run flow-1.3e, and sign-off's
                               power report, run signoff-1.3b
   fast_1p32V_m40C  0.140 mW   timing models, run flow-1.3e
   ================ ========== ================================================

8.3 Static IR drop
------------------

The limit is 2% at 1.25 times the peak window's power, which is 1.6% at
the window's own power, since static drop is linear in current. Sign-off
reads 1.5842% (19.0 mV) on VDD and 1.1451% (13.7 mV) on VSS over the peak
window at 318.00 mW, with ideal supplies at the five taps of each rail
(run ``signoff-1.3b``). Both worst points lie at the west edge, on VDD at
(37.41, 502.91) um and on VSS at (50.99, 1,111.07) um, as sign-off's ir
check reports them.

9 Views
=======

9.1 How each view was made
--------------------------

``make views`` builds the hand-off views from the final database, after
the fill cells, the GDS merge and the metal fill (the ``final`` stage),
and ``build/views`` holds them. The views described below are those of run
``flow-1.3e``. Their constraints count the port budgets from the register
clock pin that sign-off's ``at_mean_arrival`` gives for each clock:
``u_front1.line[140]$_DFFE_PP0P_`` for ``clk_core``,
``u_regs.cancel_request$_DFF_PP0_`` for ``clk_axi`` and
``u_tap.dr_shift[0]$_DFFE_PN0P_`` for ``tck``. Each of them is a
functional register, not a spare. In run ``signoff-1.3b`` ``make
check-views`` holds the abstract to the final DEF, the Liberty pins to the
netlist and the layout view to the final GDS (36 of 36 items). The table
gives each view and how it was made.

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
values. In the views of run ``flow-1.3e`` this moves a func input by at
most 0.4 ps and ``scan_en`` in shift by up to 1.8 ps.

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
insertion to the synchronizer, 1.80 and 1.57 ns at the slow corner, 1.12
and 1.00 ns at the typical and 0.74 and 0.69 ns at the fast corner (views
of run ``flow-1.3e``).

The block's own flat timing counts each port against a register clock pin
inside the block (the mean-arrival budgets of Section 5) and removes the
clock reconvergence pessimism of the tree that the port path shares with
that pin. A model cannot carry that credit, since at the chip the
reference register lies off the block's tree. At a port the model is
therefore pessimistic against the block's flat timing by up to 0.134 ns
at the slow corner, 0.109 ns at the typical and 0.056 ns at the fast
corner, each at the setup check of an ``axi_rdata`` output, as ``make
check-models`` reports the credit (Section 9.2, run ``signoff-1.3b``).

9.2 What is not signed off
--------------------------

Sign-off reads the final DEF and GDS and the synthesized netlist, not the
views, so what the chip uses of the views beyond that layout is not signed
off. The project's own check of the timing models stands in for part of
it. ``make check-models`` times each model in a wrapper and the final
netlist of the views flat with that corner's SPEF, both in the router and
under the same constraints, and compares the setup and hold slack at every
port. The flat side is timed without clock reconvergence pessimism removal
(Section 9.1). The port limit is 10 ps. The ``minimum_period`` of
``clk_core`` is compared with the flat run's period less its worst
``clk_core`` register setup slack, with credit, and in func at the slow
corner also with sign-off's period less its setup slack of +0.061 ns (run
``signoff-1.3b``). ``make signoff`` runs the check after the whole
sign-off run. The table gives the check's figures of run ``signoff-1.3b``
on the views of run ``flow-1.3e``, where every port and period is within
its limit (12 of 12 items).

.. table:: Timing models against flat timing, run signoff-1.3b

   ====== ====== =============== =========== ==================== ====================================
   Mode   Corner Ports over      Largest gap Largest credit (ns)  clk_core minimum_period (ns)
                 10 ps (of 304)  (ns)
   ====== ====== =============== =========== ==================== ====================================
   func   slow   0               -0.0036     0.1343               6.1914, flat 6.1914, sign-off 6.1886
   func   typ    0               -0.0025     0.1094               3.9047, flat 3.9047
   func   fast   0               -0.0020     0.0563               2.6098, flat 2.6098
   shift  slow   0               -0.0036     0.1343               6.1914, flat 6.1914
   shift  typ    0               -0.0025     0.1094               3.9047, flat 3.9047
   shift  fast   0               -0.0020     0.0563               2.6098, flat 2.6098
   ====== ====== =============== =========== ==================== ====================================

``make check-models-selftest`` moves one input's setup arc of the slow
func model to another input and raises a third input's capacitance
tenfold, and in run ``signoff-1.3b`` the check found both faults. The
following remains open:

- The models were compared with the block's flat timing in the router, not
  with sign-off's timer, except for the slow ``minimum_period`` of
  ``clk_core``. The models of the mbist mode were not written, and no
  model was timed at the chip.
- The models leave out path exceptions with ``-through`` or ``-to``, so they
  can be tighter than the block.
- The constraints time ``scan_in[11]`` and ``scan_out[11]``, the ports of
  the ``clk_axi`` chain in this layout (Section 7.1), against ``clk_core``,
  since the fan-out query that gives a chain its clock is not a command of
  the router, OpenROAD or sign-off's timer. The models relate both ports
  to ``clk_axi``, the clock of the chain's registers.
- DRC and LVS take the inside of the 15 SRAMs as black boxes.
- TopMetal2 density and the drop of the chip grid down to the taps are
  left to the chip (Section 3).

10 Tapeout checklist
====================

The table gives each tapeout item with its limit, the figure measured on
the final database, the check that measured it and the run. A sign-off
item is named as sign-off names its check (``slack``, ``ir``, ``drc``),
and a project check by its make target. Every figure is measured on the
final database of release 1.3 in run ``signoff-1.3b``, or on the RTL and
netlists of that run, unless the Run column names another run. Setup
figures are the worst of setup, recovery and output setup, and hold
figures the worst of hold, removal and output hold, as sign-off reports
them.

.. table:: Tapeout checklist

   =========================== ============================== ======================================== ================== ==============
   Item                        Limit                          Figure                                   Check              Run
   =========================== ============================== ======================================== ================== ==============
   Setup, func, slow / fast    at least 0 ns                  +0.061 / +2.047 ns                       slack              signoff-1.3b
   Hold, func, slow / fast     at least 0 ns                  +0.141 / +0.036 ns                       slack              signoff-1.3b
   Setup, shift, slow / fast   at least 0 ns                  +3.842 / +4.379 ns                       slack              signoff-1.3b
   Hold, shift, slow / fast    at least 0 ns                  +0.153 / +0.036 ns                       slack              signoff-1.3b
   Setup, mbist, slow / fast   at least 0 ns                  +0.061 / +2.047 ns                       slack              signoff-1.3b
   Hold, mbist, slow / fast    at least 0 ns                  +0.141 / +0.036 ns                       slack              signoff-1.3b
   Port budgets, soft chips    35.2% in (2.2 ns)              held at 3 corners in each mode           sdc                signoff-1.3b
   Port budgets, keystream     40% in (2.5 ns)                held at 3 corners in each mode           sdc                signoff-1.3b
   Port budgets, decoded bytes 49.6% in and out (3.1 ns)      held at 3 corners in each mode           sdc                signoff-1.3b
   Port budgets, registers     44.8% in and out (5.6 ns)      held at 3 corners in each mode           sdc                signoff-1.3b
   Port budgets, JTAG          50% in, 20% out, at the TCK    held at 3 corners in each mode           sdc                signoff-1.3b
                               pin
   Port budgets, trst_n        40% in of the TCK period       held at 3 corners in each mode, removal  sdc, slack         signoff-1.3b
                                                              +0.141 ns at fast, recovery to the TDO
                                                              register +3.842 ns at slow in shift
   Port budgets, scan and test 40% of the clock               held at 3 corners in each mode           sdc                signoff-1.3b
   clk_core insertion delay    at most 3.0 ns, slow           2.252 ns, skew 0.377 ns                  make check-clock   signoff-1.3b
   clk_axi balance             at most 0.10 ns                -0.258 ns at 591 crossing registers, not make check-clock   signoff-1.3b
                                                              met, listed open
   Outline                     5,232,000 to 5,233,000 um2,    5,232,882 um2 (2,709.12 x 1,931.58 um)   make check-views,  signoff-1.3b
                               the outline frozen at RTL                                               goals
                               freeze
   Aspect                      1.4 (1.386 to 1.414)           1.4025                                   make check-final,  signoff-1.3b
                                                                                                       goals
   Starting utilization        62% +- 1                       67.9%, not met, listed open              make check-final   signoff-1.3b
   Pin edges                   chips and keystream west,      pass                                     make check-final   signoff-1.3b
                               bytes east, the rest in the
                               south window
   Routing layers              Metal1 to TopMetal1, no        pass, 0 nets above TopMetal1 and 0 um of make check-final,  signoff-1.3b
                               TopMetal2                      wire on TopMetal2                        routing
   Supply taps                 five TopMetal1 taps per rail,  pass                                     make check-final,  signoff-1.3b
                               VDD 3 north and 2 south, VSS 2                                          make check-views
                               north and 3 south, alternating
   Static IR drop, VDD         at most 1.6% over the peak     1.5842% (19.0 mV)                        ir                 signoff-1.3b
                               window
   Static IR drop, VSS         at most 1.6% over the peak     1.1451% (13.7 mV)                        ir                 signoff-1.3b
                               window
   Antenna                     0 nets                         0 nets                                   antenna            signoff-1.3b
   Density, Activ              35 to 55% of the die, 25 to    40.4% of the die, windows 38.7 to 41.8%  make check-density signoff-1.3b
                               65% of each 800 um window
   Density, GatPoly            at least 15% of the die        17.5%                                    make check-density signoff-1.3b
   Density, Metal1 to Metal5   35 to 60% of the die, 25 to    36.5% (Metal2) to 47.4% (Metal1) of the  make check-density signoff-1.3b
                               75% of each 800 um window      die, windows 28.2 to 50.1%
   Density, TopMetal1          25 to 70% of the die           43.8%                                    make check-density signoff-1.3b
   Density, LBE                at most 20% of the die         0.0%                                     make check-density signoff-1.3b
   Slits                       6% in every plate over 35 um,  no plate over 35 um, widest 24.00 um     make check-density signoff-1.3b
                               Metal1 to TopMetal1            (TopMetal1)
   Fill width and space        1.0 and 0.42 um (TopMetal1 5.0 0 narrow, 0 close shapes on every layer, make check-density signoff-1.3b
                               and 3.0 um)                    Activ included
   TopMetal2                   no block shape, density the    0 shapes                                 make check-density signoff-1.3b
                               chip's
   Decap share                 at least 8% of the rows        9.04%                                    make check-cells   signoff-1.3b
   Decap spread                no 100 um square of rows       decap in each of 33,668 windows of 100   make check-cells   signoff-1.3b
                               without decap                  um that are at least half rows
   Spare share                 at least 1% of the instances   1.06% (1,344 free of 1,344 in 96 groups) make check-cells   signoff-1.3b
   Spare distance              at most 200 um to a group      165.8 um                                 make check-cells   signoff-1.3b
   DRC, filled final GDS       0 violations                   0 (862 rules of the kit's deck)          drc                signoff-1.3b
   LVS, filled final GDS       0 faults                       0 (250,177 instances, 151,226 nets, 309  lvs                signoff-1.3b
                                                              ports)
   Scan chains                 21, one domain each, at most   20 of 980 or 981 on clk_core, 1 of 607   make check-final   signoff-1.3b
                               1,000 flip-flops               on clk_axi (port 11)
   Scan shift simulation       every chain shifts its length  21 of 21 on the final netlist            make scan-shift    signoff-1.3b
   MBIST of all 15 macros      every fail bit 0               test=mbist passes on the RTL, the        bench, gatesim     signoff-1.3b
                                                              synthesized and the final netlist
   MBIST fault detection       every planted fault of a       41 of 41 on the RTL and on the final     make mbist-faults  signoff-1.3b
                               detected class caught          netlist (40 fault runs and the injector
                                                              check)
   Timing models               0 ports over 10 ps, minimum    0 of 304 ports in 6 scenes, 6.1914       make check-models  signoff-1.3b
                               period within 10 ps            against 6.1886 ns
   Supply current density      at most the LEF's DC limit at  Metal1 followpin 105.9%, 3 of 1,684,785  make check-em      signoff-1.3b
                               1.25 times the window's power  segments over, not met, listed open;
                                                              TopVia1 95.1%, nothing else over
   Signal current density      no limit in the kit            not checked, since the technology LEF    none               none
                                                              gives no AC current limits
   Equivalence                 final netlist proved equal to  final netlist against synthesis: 54 of   equiv, rtl         signoff-1.3b
                               synthesis, synthesis against   54 outputs and 20,328 of 20,328
                               the RTL proved, or random runs registers proved. Synthesis against the
                               where the proof is incomplete  RTL: 54 of 54 outputs and 19,352 of
                                                              20,393 registers proved, the other 1,041
                                                              with 0 differences in 64 random runs of
                                                              20,000 cycles
   Gate-level runs             all pass                       24 of 24, 12 tests on the synthesized    gatesim            signoff-1.3b
                                                              and 12 on the final netlist
   Coverage                    at least 90% of lines and      99.8% of lines (2,196 of 2,201), 99.4%   coverage           signoff-1.3b
                               branches                       of branches (979 of 985)
   Mutants                     at least 85% of all, 70% of    90% of all (27 of 30), 100% of control   mutants            signoff-1.3b
                               control                        (20 of 20)
   Throughput                  4 chips per chain per cycle    4.0                                      bench, goals       signoff-1.3b
   Noise-floor loop            at most 20 cycles              bound held in all 12 bench runs          bench              signoff-1.3b
   =========================== ============================== ======================================== ================== ==============

The noise-floor bound is checked by an assertion in each tracker, in every
bench run on the RTL. The built latency of 6 cycles (specification,
Section 14) is not measured by a recorded run. Both equivalence checks
hold ``scan_en`` at 0 and leave the 21 ``scan_out`` ports uncompared, so
the scan path rests on the scan shift simulation. Sign-off lists three
surviving mutants: the RS input's ``word_valid`` held at 1 where the RS
decoder's result buffer reads it, the combiner reader's ``words_left``
without reset, and the first stage of one TAP status synchronizer without
reset.

Sign-off passed in run ``signoff-1.3b``, and three rows with a limit are
not met. Each is listed open with its figure in ``signoff/pending``.
``make check-final`` reports its row as open, while ``make check-clock``
and ``make check-em`` fail on theirs. The starting utilization is 67.9%
against 62% +- 1, because the outline was fixed at RTL freeze and the
descriptor queue's cells now fill more of it (specification, Section
15.1). The project's clock check finds ``clk_axi`` 0.258 ns ahead of
``clk_core`` at the 591 crossing registers against its limit of 0.10 ns
(Section 4.2), while sign-off's slack check, which times the crossing
paths with both clocks as built, passes. The current density check finds
3 of 1,684,785 Metal1 followpin segments over the technology LEF's DC
limit at 1.25 times the window's power, two at 105.9% (0.4657 of 0.44 mA)
on VDD at (529.11, 268.38) and (530.07, 268.38) um and one at 102.5% at
(1,131.51, 1,712.34) um. At the window's own power of 318.00 mW the worst
is 84.7%. Both places lie in the west band, which is placed to 74%, and
the window draws 318.0 mW against 304.7 mW on release 1.1's layout, with
the grid unchanged. The rail currents were not traced to the cells that
draw them. Signal current density is not checked,
because the technology LEF gives no AC current limit.
