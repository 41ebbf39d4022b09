.. ============================================================================
.. interface.rst : Tenonel-SMC ports, registers and ordering rules
.. ============================================================================

=======================
Tenonel-SMC interface
=======================

1 Overview
==========

This document specifies what is seen at the ports and registers of
``tenonel_smc``, fully enough to verify the block from. The function behind
the ports is given in *Tenonel-SMC specification*. Wherever two requests can
meet on one address or resource, the outcome is stated in Section 8.

2 Ports
=======

Every input is captured by a register at the pin, except the ready inputs of
outgoing handshakes (``axi_rready``, ``axi_bready``, ``byte_ready``), which
drive the enables of their valid and data registers directly. Every output
is driven from a register. The table gives each port, its direction, width,
clock and edge of the die.

.. table:: Ports

   ================ ====== ============= =========== ====== ========================================================
   Port             Dir    Width         Clock       Edge   Function
   ================ ====== ============= =========== ====== ========================================================
   clk_core         in     1                         south  core clock, 160 MHz
   clk_axi          in     1                         south  register clock, clk_core divided by two
   rst_core_n       in     1                         south  core domain reset, active low
   rst_axi_n        in     1                         south  register domain reset, active low
   rx_valid         in     1             clk_core    west   beat of both chains is valid
   rx_start         in     1             clk_core    west   lane 0 of this beat is a frame's first payload chip
   rx0_i, rx0_q     in     32            clk_core    west   chain 0 chips, lane k in bits 8k+7:8k, two's complement
   rx1_i, rx1_q     in     32            clk_core    west   chain 1 chips, same layout
   ks_valid         in     1             clk_core    west   keystream bits of this beat are valid
   ks_bits          in     4             clk_core    west   keystream bit of lane k in bit k
   byte_valid       out    1             clk_core    east   decoded byte is valid
   byte_data        out    8             clk_core    east   decoded byte
   byte_last        out    1             clk_core    east   last byte of a frame
   byte_error       out    1             clk_core    east   with byte_last: the frame has an error
   byte_ready       in     1             clk_core    east   the sink takes the byte
   axi_aw*          in/out               clk_axi     south  write address: valid, ready, addr[11:0]
   axi_w*           in/out               clk_axi     south  write data: valid, ready, data[31:0], strb[3:0]
   axi_b*           in/out               clk_axi     south  write response: valid, ready, resp[1:0]
   axi_ar*          in/out               clk_axi     south  read address: valid, ready, addr[11:0]
   axi_r*           in/out               clk_axi     south  read data: valid, ready, data[31:0], resp[1:0]
   irq              out    1             clk_axi     south  interrupt, active high level
   tck              in     1                         south  JTAG clock, 20 MHz
   tms, tdi         in     1             tck         south  JTAG mode select and data in, sampled on the rising edge
   tdo              out    1             tck         south  JTAG data out, changes on the falling edge
   trst_n           in     1                         south  JTAG reset, active low
   test_mode        in     1                         south  scan test mode
   scan_en          in     1                         south  scan shift enable
   scan_in          in     21                        south  scan chain inputs (``SCAN_CHAINS``)
   scan_out         out    21                        south  scan chain outputs (``SCAN_CHAINS``)
   ================ ====== ============= =========== ====== ========================================================

3 Soft chips
============

A beat is taken on each rising edge of ``clk_core`` with ``rx_valid`` high.
Both chains share ``rx_valid`` and ``rx_start``. Lane 0 is the earliest chip
of a beat. ``rx_start`` marks the beat whose lane 0 holds the first payload
chip of a frame; it is honoured only with ``rx_valid``. The front end must
send at least 16 valid beats after a frame's last payload beat before it
stops, unless the next frame follows; these tail beats are processed as part
of the frame and are not counted as dropped. The block never stops the
chips.

4 Decoded bytes
===============

A byte moves on a rising edge of ``clk_core`` with ``byte_valid`` and
``byte_ready`` both high. ``byte_data``, ``byte_last`` and ``byte_error``
hold while ``byte_valid`` is high and ``byte_ready`` low. A frame gives
exactly ``B`` bytes, the last with ``byte_last``; a dropped frame gives one
byte 0x00 with ``byte_last`` and ``byte_error``. Frames leave in the order in
which they were accepted.

5 Keystream
===========

``ks_bits[k]`` is the keystream bit of lane ``k`` of the same beat, qualified
by ``ks_valid``. In a secure symbol the bit of chip ``c`` of the symbol
arrives with that chip. The hop position is the value of the bits of chips 0
to ``m - 1``, chip 0 least significant. The polarity of each burst chip is
the bit that arrives with it. The specification, Section 2.3, gives ``m`` and
the burst layout. Bits of standard symbols are ignored. A secure symbol whose
first beat, or any beat of its two burst windows, arrives without
``ks_valid`` is a keystream underrun.

6 Registers
===========

6.1 Access
----------

The register file is an AXI4-Lite slave with 32-bit data on ``clk_axi``. It
takes one write and one read at a time; a write takes its address and data
in the same or different cycles. A write takes effect on the ``clk_axi``
edge after the one that completes the later of its address and data
handshakes, and ``axi_bvalid`` rises on the edge after that, so any read
issued after the response sees the write's effect.
``axi_rvalid`` rises one cycle after the read address handshake. Addresses
are byte addresses of 32-bit registers; bits 1:0 are ignored. Byte strobes
apply to every writable field, COMMAND and IRQ_STATUS included. A write to a
read-only or unmapped address returns SLVERR and changes nothing; a read of
an unmapped address returns 0 with SLVERR. Unmapped words are 01C, 03C,
058 to 0FC and 180 to FFC; COMMAND reads 0 with OKAY. Reserved bits read 0.

6.2 Map
-------

The table lists every register. Offsets are hexadecimal.

.. table:: Register map

   ======= ============== ====== ===================================================================
   Offset  Name           Access Fields
   ======= ============== ====== ===================================================================
   000     ID             RO     31:0 = 0x534D4331
   004     CTRL           RW     0 ENABLE: frames are accepted
   008     COMMAND        WO     0 COMMIT, 1 CANCEL, 2 CLEAR (counters); reads 0
   00C     STATUS         RO     0 COMMIT_PENDING, 1 COMMIT_TAKEN, 2 RX_BUSY, 3 DEC_BUSY,
                                 4 MBIST_BUSY, 5 MBIST_DONE, 6 MBIST_FAIL, 7 CORE_RESET,
                                 13:8 FLOOR0, 21:16 FLOOR1
   010     IRQ_STATUS     RW1C   0 FRAME_DONE, 1 FRAME_ERROR, 2 OVERFLOW, 3 KS_UNDERRUN,
                                 4 MBIST_DONE
   014     IRQ_ENABLE     RW     same bits as IRQ_STATUS
   018     MBIST_RESULT   RO     14:0 fail bit per macro (specification, Section 11)
   020     FRAMES_DONE    RO     31:0 frames whose last byte left
   024     FRAMES_DROPPED RO     31:0 frames dropped by overflow
   028     CHIPS_DROPPED  RO     31:0 chips per chain dropped while not armed
   02C     STARTS_IGNORED RO     31:0 rx_start beats ignored during a payload
   030     KS_UNDERRUNS   RO     31:0 secure symbols with a keystream underrun
   034     RS_CORRECTED   RO     31:0 RS symbols corrected, info and parity
   038     RS_FAILED      RO     31:0 uncorrectable RS codewords
   040     FORMAT         RW*    1:0 SYM_CODE, 4 K7, 10:8 REPEATS_M1, 23:16 SECURE_MASK
   044     BLOCK          RW*    11:0 N_M1 (block symbols minus one)
   048     SEED           RW*    14:0 SEED
   04C     RAKE           RW*    3:0 Z_SHIFT
   050     NOISE          RW*    7:0 PCTL, 11:8 BIN_SHIFT, 21:16 FLOOR_INIT, 28:24 SCALE_SHIFT
   054     CODE           RW*    8:0 BYTES, 19:16 CODEWORDS, 29:24 K_LAST
   100     FINGER0[f]     RW*    at 100 + 4f: 5:0 DELAY, 13:8 WEIGHT_I, 21:16 WEIGHT_Q
   140     FINGER1[f]     RW*    at 140 + 4f: same fields, chain 1
   ======= ============== ====== ===================================================================

RW* registers form the shadow copy. They reset to 0, except BLOCK, whose
N_M1 resets to 61. While COMMIT_PENDING or COMMIT_TAKEN is set, every write
to 040 to 054 and 100 to 17C returns SLVERR and changes nothing. Otherwise
finger entries ``f`` from ``FINGERS`` to 15 read 0 and ignore writes with
OKAY. COMMIT and CANCEL in one write act as COMMIT; COMMIT while a commit is
pending or taken changes nothing. Counters count up, stop at 0xFFFFFFFF and
clear on CLEAR; an event in the cycle in which CLEAR acts is counted after
the clear. COMMIT_PENDING is set from a COMMIT until a frame that takes it
is accepted, or until a CANCEL. COMMIT_TAKEN is set from that acceptance
until the copy at the frame's processing start. RX_BUSY is set from a
frame's acceptance until its last payload beat has been processed, on the
arrival of the 16th valid beat after it. DEC_BUSY is set from the arrival of
a frame's first symbol at the combiner until its last byte has left, or
until its decoding ends when it gives no byte. Neither bit covers the rakes
and noise trackers. CORE_RESET is set while the core domain is in reset and
for one ``clk_core`` cycle after it. FLOOR0 and FLOOR1 hold each chain's last
floor bin.

The table gives the event that sets each IRQ_STATUS bit and the ``clk_axi``
edge on which it is set. ``H`` is the ``clk_core`` edge of a byte handshake,
and ``P`` the ``clk_core`` edge that takes the 16th valid beat after the beat
holding the last chip of a symbol's half-1 burst window.

.. table:: Interrupt events

   ============ ============================================== ==============================================
   Bit          Event                                          clk_axi edge that sets the bit
   ============ ============================================== ==============================================
   FRAME_DONE   every byte handshake with ``byte_last``, a     first at or after ``H + 2``
                dropped frame's byte included
   FRAME_ERROR  every such handshake with ``byte_error``       first at or after ``H + 2``
   OVERFLOW     every dropped frame                            not fixed by the ports, because the drop
                                                               depends on the decoders' progress
   KS_UNDERRUN  every secure symbol with a keystream underrun  first at or after ``P + 3``
   MBIST_DONE   the end of every MBIST run                     not fixed by the ports
   ============ ============================================== ==============================================

An event that reaches IRQ_STATUS on the edge on which a W1C write to its bit
takes effect leaves the bit set, and events during the AXI reset are lost.
``irq`` is registered one ``clk_axi`` edge after IRQ_STATUS and is high
while any bit is set in both IRQ_STATUS and IRQ_ENABLE.

7 Test access port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0101. Test-Logic-Reset selects IDCODE.

.. table:: Instructions

   ======= ============= ======== ==============================================================
   Code    Name          DR bits  Data register
   ======= ============= ======== ==============================================================
   0001    IDCODE        32       0x15C31001, captured in Capture-DR
   1000    MBIST_CTRL    1        Update-DR with 1 requests a start; captures BUSY
   1001    MBIST_STATUS  17       0 BUSY, 1 DONE, 16:2 fail bit per macro, captured in Capture-DR
   1111    BYPASS        1        bypass register, captures 0
   other   BYPASS        1        as BYPASS
   ======= ============= ======== ==============================================================

Shift-DR shifts towards ``tdo``, least significant bit first. Update-IR
and Update-DR act on the rising edge of ``tck`` that leaves the state.
``tdo`` changes on the falling edge of ``tck`` and is 0 outside Shift-IR and
Shift-DR.

7.1 MBIST start and status
--------------------------

An Update-DR of MBIST_CTRL with 1 is a start. The TAP and the MBIST
controller then exchange a four-phase request and acknowledge, and each
signal enters the other clock domain through a two-flop synchronizer:

1. The TAP raises the request.
2. The controller raises the acknowledge and busy on one ``clk_core`` edge.
3. The TAP lowers the request once it sees the acknowledge.
4. The controller lowers the acknowledge once it sees the request low.

Neither side waits for the other's clock during the run, so a run whose
request was raised before ``tck`` stopped completes and sets MBIST_DONE in
STATUS and IRQ_STATUS while ``tck`` stands, and the TAP shows the result once
``tck`` runs again. The handshake makes no assumption on the rate of
``tck``, which may be slower than ``clk_core`` by any ratio or stop in a
stable state. From the request to MBIST_DONE in STATUS a run takes 5,145 to
5,146 ``clk_core`` cycles with the datapath idle (RTL simulation of 64
requests at random ``tck`` phases). A busy datapath adds its wait
(Section 8.3). The receiver is armed again on the step that sets done,
whatever the level of the request.

The acknowledge, busy, done and the 15 fail bits cross into ``tck`` as one
vector, each bit through its own two-flop synchronizer. The TAP compares the
synchronizer outputs with their value at the previous rising edge of
``tck`` and takes them into its view only when the two agree, and keeps the
previous view otherwise. Every change of the vector is a step of the
controller or the core reset, each of which changes its bits on one
``clk_core`` edge, so a step is never taken half way. A step that the
synchronizers take at a rising edge is in the view after the second rising
edge after that one, and Capture-DR reads it from the third; any step is in
the view after the fourth rising edge that follows it. Two steps can mix in
the view only if each falls within the synchronizers' sampling window at
successive rising edges. With a ``tck`` period shorter than a run (about 32
us), only a core reset and the controller's step one ``tck`` period before
or after it can fall so, and their mix reads DONE=0 without fail bits and
may read BUSY=0 for one ``tck`` period. With a longer period, the start and
the end of one run can also mix, and the view can read BUSY=0 and DONE=0 for
one ``tck`` period, so a test program that runs ``tck`` that slowly reads
MBIST_STATUS twice. The last fail bit of a run is set at least five ``clk_core`` cycles before
the step that lowers busy and sets done, and the fail bits then hold until
the next start or core reset.

The table gives the MBIST fields that Capture-DR takes.

.. table:: MBIST fields

   ======= =================================================================
   Field   Reads 1 while
   ======= =================================================================
   BUSY    a start waits for its acknowledge, or the view shows busy
   DONE    the view shows done and BUSY is 0
   fail    the view shows the macro's fail bit and DONE is 1
   ======= =================================================================

A start is judged by BUSY and the view as they read before its Update-DR
edge. A start while BUSY reads 1 is dropped. A start that finds the previous
acknowledge still high in the view waits as pending, reads as BUSY, and
raises the request once the acknowledge reads low. The controller gives no
acknowledge during ``test_mode``, so a request raised then acts after it.
DONE and the fail bits hold until the next start.

The table gives the effect of each reset on the handshake.

.. table:: Resets against the MBIST handshake

   ============ ================================================================
   Reset        Effect
   ============ ================================================================
   trst_n       The request, a pending start and the view are cleared. A start
                whose request meets ``trst_n`` before the controller reports
                busy gives either one run or none, as the controller's
                synchronizer took the request or not. A running test finishes.
                The view holds the controller's state again after the third
                ``tck`` edge from the release, before any Capture-DR can follow.
   rst_core_n   The acknowledge, busy, done and the fail bits are cleared, and a
                running test ends. A request still raised when the controller
                leaves the reset is accepted again. A start that meets the reset
                before the controller reports busy therefore runs once after it.
                The TAP lowers the request once its view shows the acknowledge,
                up to four ``tck`` edges after the controller raised it, so a
                reset that comes within that time gives one run or none, as the
                end of the reset and the TAP's view come in either order. A
                request left raised by a stopped ``tck`` is run again after a
                reset, which clears the previous result.
   ============ ================================================================

8 Ordering rules
================

8.1 LLR buffer writer and reader
--------------------------------

The combiner writes a word only after the decoder has issued its read, and
never in the cycle of a decoder read of the same word. When the combiner
finds its next word still unread at repeat 0, the frame is dropped, and a
frame whose ``N`` is below 62 is dropped at its first symbol, as the
specification, Section 6.3, states. No limit on the number of blocks that
wait for the decoder drops a frame: the descriptor queue holds all complete
blocks that the buffer's words can hold, each from the cycle after the
admission of its last pair until the decoder takes it. A block is handed
over at the admission of its last pair, so that a frame that follows
directly finds its first word read (specification, Section 6.4). The
earlier blocks decode unchanged.

8.2 Finger table commit against a frame start
---------------------------------------------

A COMMIT whose write response has been given before the clock edge that
accepts an ``rx_start`` applies to that frame. A frame accepted earlier keeps
the active copy. A shadow write while COMMIT_PENDING or COMMIT_TAKEN is set
returns SLVERR and changes nothing. A CANCEL clears COMMIT_PENDING when no frame that takes
the commit has been accepted; when the CANCEL write and such an acceptance
meet, the acceptance wins and the CANCEL returns OKAY with no effect.

8.3 MBIST against traffic
-------------------------

A start request passes a two-flop synchronizer into ``clk_core`` and
disarms the receiver within 4 ``clk_core`` cycles; a request raised during a
core reset disarms it from the third cycle after the reset ends, so a frame
that starts in the second cycle is still accepted. A frame already accepted
is decoded to the end before the test begins. While MBIST is busy, ``rx_start``
is not accepted and the beats are counted as dropped. Register reads and
writes continue; the shadow may be written. After MBIST the SRAM contents are
undefined and the next frame is decoded normally.

8.4 Resets against accesses
---------------------------

A domain enters reset at the second rising edge of its clock after its
reset pin falls, and leaves it at the second rising edge after the pin
rises. An access in the first cycle after a reset ends is served normally.

- During the core reset, AXI transfers complete normally and status reads
  return the reset values of the core. The commit state is kept in the
  register domain, so a COMMIT or CANCEL acts on it at once and applies to
  the first frame accepted after the reset; a commit taken by a frame that
  the reset lost returns to pending. CLEAR has no effect, since the counters
  are held at 0. ``byte_valid`` is low. The active copy returns to the
  shadow's reset values (Section 6.2), finger tables included, so a frame
  accepted after the reset that takes no commit has BYTES 0 and gives no
  byte, no ``byte_last`` and no FRAMES_DONE count.
- An AXI reset clears the shadow and the commit state and keeps the active
  copy. A frame that has taken a commit keeps the configuration fields that
  it copied from the shadow at its acceptance. Its finger table is copied at
  its processing start only while COMMIT_TAKEN is still set in that
  ``clk_core`` cycle. Once
  the reset has cleared it, the copy is not made, and the frame decodes with
  the finger table of the frame before it, or with the reset table (all
  entries 0) if no table has been copied since the core reset. The commit is
  lost. After the reset COMMIT_PENDING and COMMIT_TAKEN read 0, and every
  frame decodes with the table in use until the MAC writes the shadow again
  and a frame takes the new COMMIT. COMMIT_TAKEN falling then marks the copy.
- During the AXI reset, ``axi_awready``, ``axi_wready``, ``axi_arready``,
  ``axi_bvalid`` and ``axi_rvalid`` are low, and a transfer in progress is
  lost. Frames already accepted decode to the end.
- During the TAP reset, ``tdo`` is 0.
