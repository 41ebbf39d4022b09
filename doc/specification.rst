.. ============================================================================
.. specification.rst : Tenonel-SMC block specification
.. ============================================================================

=========================
Tenonel-SMC specification
=========================

1 Design
========

Tenonel-SMC is the payload receiver of an IEEE 802.15.4z HRP UWB
secure-ranging transceiver. It takes complex soft chips from two receive
chains, despreads them in one rake per chain, scales each chain's soft
metrics by that chain's own noise floor, combines chains and repeats in a
circular LLR buffer, and decodes with a Viterbi decoder followed by an
RS(63,55) decoder. Decoded bytes leave on a valid/ready port.

The block is one flat level, ``tenonel_smc``, in IHP SG13G2, with 15 SRAM
macros and a 160 MHz core clock. Every number that verification needs is
given once in this document or in the interface description
(*Tenonel-SMC interface*, all sections). The reference model implements
Sections 3 to 8 bit for bit.

1.1 Data flow
-------------

The units below run west to east in this order. Every unit is on
``clk_core`` except the register file (``clk_axi``) and the test access port
(``tck``).

.. table:: Units

   ============ ========================== =============================================== ==========================
   Unit         Instances                  Function                                        Memories
   ============ ========================== =============================================== ==========================
   Chip front   ``u_front0``, ``u_front1`` input registers, frame timing, scrambler or     none
                                           keystream, burst windows, 68-chip delay line
   Rake         ``u_rake0``, ``u_rake1``   ``FINGERS`` tap selectors, despreading,         none
                                           complex weights, energy pair and polarity
   Noise floor  ``u_noise0``, ``u_noise1`` 256-sample window, 64-bin histogram,            1 window SRAM each
                                           percentile, reciprocal, LLR scaling
   Combiner     ``u_comb``                 chain sum, repeat sum in the LLR buffer,        8 LLR banks
                                           block hand-over
   Viterbi      ``u_vit``                  K=3 and K=7, rate 1/2, 64 ACS units,            3 survivor banks
                                           traceback
   RS decoder   ``u_rs``                   RS(63,55) over GF(64), byte output              2 codeword buffers
   Registers    ``u_regs``                 AXI4-Lite slave, shadow and active copies,      none
                                           status mirror, interrupt
   MBIST        ``u_mbist``                March C- of all 15 SRAMs at speed               none
   TAP          ``u_tap``                  IEEE 1149.1 TAP with IDCODE, BYPASS and         none
                                           MBIST registers
   ============ ========================== =============================================== ==========================

``FINGERS`` is a parameter of the top (4 to 16 accepted). It is the only
sizing parameter, and it is set to 4, which brings the placed instance count
nearest the planned 103,000 (Section 1.2).

1.2 Size
--------

The plan put 12 fingers per chain at about 103,000 placed instances. The
units came out larger than their estimates, so the planned size is corrected
here: at 12 fingers the block synthesizes to about 160,000 cells and places
183,000 instances, and at 4 fingers it places 102,674 (run ``f4-place``),
107,246 with the registered ACS gaps of Section 7.1 (run ``acs-gap``), and
107,174 on the layout of release 1.1 (run ``signoff-1.1c``). The descriptor
queue of release 1.3 (Section 6.3) adds 2,552 flip-flops, and synthesis
then gives 105,653 cells (run ``flow-1.3e``).
A finger costs about 3,500 synthesized cells per chain, of which its 64:1
tap selectors are about half. The table gives each unit's synthesized size
as its own run measured it.

.. table:: Synthesized cells per unit

   ============== ============= ================== ===========================
   Unit           Plan          Measured           Note
   ============== ============= ================== ===========================
   Rake, each     26,000 at 12  17,000 at 4;       about 3,500 a finger
                                45,400 at 12
   Front, each    2,500         5,500              1,088-bit delay line
   Noise, each    2,500         6,100              histogram counters
   Combiner       5,000         4,100              before the 66-entry queue
   Viterbi        11,000        16,000             64 ACS units are 13,300
   RS decoder     8,000         4,200
   Registers      3,000         4,500              counters and their mirror
   MBIST          3,500         500
   TAP            500           200
   ============== ============= ================== ===========================

2 Payload format
================

2.1 Frames
----------

A frame carries one coded block of ``N`` symbols, sent ``R`` times
(``R`` = 1 to 8) back to back. Every symbol of the frame has the same length
``L``. The frame configuration (Section 9) gives ``L``, ``N``, ``R``, the code,
the repeats that are secure, the scrambler seed, the noise and scaling
settings and the RS layout. The frame's payload is ``R * N * L`` chips, sent
as ``R * N * L / 4`` valid beats.

2.2 Symbol structure
--------------------

The symbol lengths follow the standard's rate table at 62.4 MHz mean PRF.
Each symbol has two halves of ``L/2`` chips (the BPM positions). A half
holds ``L / (2 * N_cpb)`` burst positions, of which the first ``N_hop`` are
used for hopping.

.. table:: Symbol formats

   ========== ========= ========= ========= ========= =====================
   SYM_CODE   ``L``     ``N_cpb`` ``N_hop`` ``m``     Symbol beats (L/4)
   ========== ========= ========= ========= ========= =====================
   0          16        2         2         1         4
   1          64        2         8         3         16
   2          512       16        8         3         128
   3          4096      128       8         3         1024
   ========== ========= ========= ========= ========= =====================

``m`` is log2 of ``N_hop``. The coded bits of a symbol are ``g0`` (the
systematic bit) and ``g1`` (the parity bit). The burst is placed in half
``g0`` at hop position ``h``, so it occupies chips
``c = g0 * L/2 + h * N_cpb + j`` for ``j`` = 0 to ``N_cpb - 1``. Burst chip
``j`` has the value ``(1 - 2 * g1) * (1 - 2 * b_j)``, where ``b_j`` is the
polarity bit of that chip (Section 2.3). All other chips are zero.

2.3 Hop position and polarity bits
----------------------------------

In a standard symbol, ``h`` and the polarity bits come from the 802.15.4
scrambler. Symbol ``k`` of the frame (counted from 0 over all repeats) takes
them from the outputs that start at ``s[k * N_cpb]``:

- ``h = s[k*N_cpb] + 2 * s[k*N_cpb + 1] + ... + 2^(m-1) * s[k*N_cpb + m - 1]``;
- burst chip ``j`` of either half uses ``b_j = s[k * N_cpb + j]``.

The hop uses the first ``m`` outputs and the polarity bits the first
``N_cpb``, so for SYM_CODE 1 (``m`` = 3, ``N_cpb`` = 2) the hop also uses
``s[k*N_cpb + 2]``, the next symbol's first output.

The scrambler is the sequence ``s[n] = s[n-14] xor s[n-15]``. It is loaded
at the start of each frame from ``SEED``: bit ``i`` of ``SEED`` is
``s[-1 - i]``. It advances ``N_cpb`` outputs in every symbol, standard or
secure.

In a secure symbol the keystream gives both values. The keystream carries
one bit per chip of the symbol, in chip order, on lane ``c mod 4`` of the
beat that carries chip ``c`` (Section 5 of the interface description). With
``ks[c]`` the bit that arrives with chip ``c`` of the symbol:

- ``h = ks[0] + 2 * ks[1] + ... + 2^(m-1) * ks[m-1]``, the bits of the
  symbol's first ``m`` chips, least significant first;
- every chip ``c`` of a burst window, in either half, uses ``b = ks[c]``,
  the bit that arrives with that chip.

The hop bits come from the first beat of the symbol, before any burst
window ends, so the receiver never needs the hop to find the bits that define
it. The bits of chips outside both burst windows and past the hop bits are
carried and ignored. Repeat ``r`` of a frame is secure when bit ``r`` of
``SECURE_MASK`` is set.

A secure symbol whose first beat, or any beat of its two burst windows,
arrives without ``ks_valid`` has a keystream underrun. The missing bits are
taken as 0, KS_UNDERRUNS increments once for the symbol, and the frame ends
with ``byte_error``.

2.4 Coding
----------

The payload of ``B`` bytes is coded in three steps:

1. The bytes, most significant bit first, are cut into ``S = ceil(8*B/6)``
   six-bit RS symbols, most significant bit first; the last symbol is padded
   with zeros.
2. The ``S`` symbols are split into ``C = ceil(S/55)`` codewords of 55 info
   symbols, the last with ``K_LAST = S - 55 * (C - 1)``. Each codeword gets
   8 parity symbols (Section 2.5). The coded symbols are sent codeword by
   codeword, info symbols first, each most significant bit first.
3. The ``6 * (S + 8*C)`` coded bits are followed by zeros up to ``N`` bits,
   and the ``N`` bits are convolutionally encoded (Section 2.6). ``N`` must be
   at least ``6 * (S + 8*C) + K - 1``, so that the encoder ends in state 0.

Software writes ``B``, ``C`` and ``K_LAST`` as computed above; the block
does not check them. ``B`` ranges from 1 to 445 (444 for K=7, whose 445 bytes
would need ``N`` = 4,098), so ``N`` lies between 62 and 4,096, and every
frame's payload is at least 248 beats.

2.5 RS(63,55)
-------------

The field is GF(64) with primitive polynomial ``x^6 + x + 1`` and primitive
element ``alpha = x``. A symbol's bit 5 is the coefficient of ``x^5``. The
generator is ``g(x) = (x - alpha^1)(x - alpha^2) ... (x - alpha^8)``. A
codeword of ``k`` info symbols ``m_0 .. m_(k-1)`` has length ``n = k + 8``
and is ``c(x) = m(x) x^8 + (m(x) x^8 mod g(x))`` with
``m(x) = sum m_i x^(k-1-i)``. The first symbol sent is the coefficient of
``x^(n-1)``; the parity symbols follow, highest degree first. A last codeword
with ``k < 55`` is shortened: the missing leading symbols are zero and are
not sent.

The decoder is a bounded-distance decoder of radius 4. If a codeword lies
within 4 symbol errors of the received word, its info symbols are output.
Otherwise the codeword is uncorrectable: its received info symbols are output
unchanged, the RS_FAILED counter increments and the frame ends with
``byte_error``. A locator whose roots are not all distinct positions inside
the shortened length marks the codeword uncorrectable.

2.6 Convolutional code
----------------------

The code has rate 1/2. The encoder state ``s`` holds the last ``K - 1`` input
bits, the newest in bit ``K - 2``. For input ``u`` the register is
``reg = (u << (K-1)) | s``, the outputs are ``g0 = parity(reg & G0)`` and
``g1 = parity(reg & G1)``, and the next state is ``reg >> 1``. The encoder
starts in state 0.

.. table:: Code generators

   ===== ============== ============== ================================
   K     G0             G1             Note
   ===== ============== ============== ================================
   3     2 (010)        5 (101)        systematic, as the standard's
   7     133 octal      171 octal      as the standard's K=7 code
   ===== ============== ============== ================================

3 Chip front
============

3.1 Beats and delay line
------------------------

The front registers every input at the pin. A valid beat carries four chips
of each chain; lane 0 (bits 7:0 of ``rx0_i``, ``rx0_q``, ``rx1_i`` and
``rx1_q``) is the earliest. The delay line holds the last 68 chips (17
beats) and shifts by one beat on each valid beat. It is indexed by *chip
offset*: while beat ``m`` is processed, line entry ``e`` holds received chip
``4*m + e``, for ``e`` = 0 to 67. Processing of beat ``m`` therefore happens
when beat ``m + 16`` arrives, 16 valid beats later.

A multipath component of delay ``d`` chips carries transmitted chip ``c`` in
received chip ``c + d``. A finger of delay ``d`` (0 to 63) reads, for lane
``k`` of the processed beat, line entry ``k + d``. All fingers of a chain
thus see the same transmitted chip in the same cycle, and the burst windows
and polarity bits are applied in common.

3.2 Frame timing
----------------

A beat with ``rx_valid`` and ``rx_start`` starts a frame when the receiver is
armed (``ENABLE`` set, no MBIST requested or running, core domain out of
reset) and no frame payload is in progress at the input. That beat is the
frame's payload beat 0. An ``rx_start`` during a frame's payload is ignored
and counted (STARTS_IGNORED). Valid beats while the receiver is not armed
are dropped, and CHIPS_DROPPED adds 4 for each; beats of an accepted frame's
payload and tail are never counted, even while the receiver is disarmed. Beats between frames while
armed are idle chips, neither processed nor counted.

The front end must send 16 more valid beats after the last payload beat, so
that the last chips pass the delay line. The beats of a directly following
frame serve the same purpose. The block processes them as the frame's tail,
outside its payload count. A frame stays unfinished until the 16 valid beats
that follow the beat holding the last chip of its last burst window have
arrived, which can be before the end of its tail or of its payload.

3.3 Processing side
-------------------

For each processed payload beat the front gives the rake the line, and for
each lane whether it lies in a burst window, in which half, and its polarity
bit ``b``. The window of half ``p`` of symbol ``k`` covers symbol chips
``p * L/2 + h * N_cpb`` to ``p * L/2 + (h+1) * N_cpb - 1``. It ends on the
beat that holds its last chip.

The frame's configuration is taken at the accepted ``rx_start`` (Section
9.2) and applies to the processing of that frame's beats, which start 16
valid beats later. The previous frame's last beats are processed with its own
configuration.

4 Rake
======

4.1 Despreading
---------------

Every finger ``f`` of chain ``x`` has a delay ``d_f`` (6 bits) and a weight
``w_f = wi_f + j*wq_f`` (6-bit two's complement parts). For half ``p`` of a
symbol the finger accumulates over the window

``A_f,p = sum over window chips c of (1 - 2*b_c) * r[c + d_f]``

where ``r`` is the received complex chip (8-bit two's complement I and Q).
Each part of ``A`` fits 16 bits. The chain's sum for half ``p`` is

``Z_p = sum over f of conj(w_f) * A_f,p``, that is
``ZI_p = sum (wi*AI + wq*AQ)`` and ``ZQ_p = sum (wi*AQ - wq*AI)``.

A finger with all weight bits zero contributes nothing.

4.2 Metrics
-----------

Each part is shifted and saturated: ``zi_p = sat(ZI_p >>> Z_SHIFT)`` and
``zq_p = sat(ZQ_p >>> Z_SHIFT)``, where ``>>>`` is an arithmetic shift
(rounding toward minus infinity) and ``sat`` clamps to -511 to +511. Then

- ``E_p = zi_p^2 + zq_p^2`` (19 bits);
- the decided position ``q = 1`` if ``E_1 > E_0``, else 0;
- ``M_sys = E_0 - E_1`` (20-bit two's complement);
- ``M_par = zi_q * |zi_q|`` (19-bit two's complement);
- ``E_off = E_(1-q)``, the off-position energy.

The rake gives ``M_sys``, ``M_par`` and ``E_off`` of each symbol, with flags
for the frame's first and last symbol and the keystream underrun, once both
windows of the symbol have ended. Its latency is fixed and equal in both
chains.

5 Noise-floor tracker
=====================

5.1 Histogram and percentile
----------------------------

Each chain keeps the bin indices of its last 256 off-position energies in its
window SRAM, and a 64-bin histogram of them. The bin of a sample is
``min(63, E_off >> BIN_SHIFT)``. The histogram and the sample count ``n``
clear at each frame's first symbol. A new sample increments its bin; once
``n`` is 256, the sample that leaves the window (read from the SRAM)
decrements its own.

The floor after a sample is the smallest bin ``b`` whose cumulative count
``hist[0] + ... + hist[b]`` exceeds ``rank = (PCTL * n) >> 8``, with ``n``
counting that sample. Before the first sample of a frame the floor is
``FLOOR_INIT``.

5.2 Scaling
-----------

Symbol ``k`` of a frame (counted over all repeats) is scaled by the floor
after sample ``k - 1``, so the floor measured through one burst scales the
next. With ``RECIP[b] = min(4095, floor(4096 / (b + 1)))``:

- ``LLR_sys = clamp((M_sys * RECIP[b]) >>> SCALE_SHIFT, -7, 7)``;
- ``LLR_par = clamp((M_par * RECIP[b]) >>> SCALE_SHIFT, -7, 7)``.

A positive LLR favours bit 0. Each chain's LLRs are 4-bit two's complement.

5.3 Latency
-----------

The floor that includes sample ``k`` is ready at most 20 cycles after the
rake gives symbol ``k``, SRAM read included. Symbols can follow each other
every 4 cycles, so each chain holds its metrics in a fixed-latency queue
until the floor that scales them is ready. An assertion in the tracker checks
both the 20-cycle bound and that symbol ``k`` is scaled by the floor after
sample ``k - 1``.

6 Combiner
==========

6.1 Sums
--------

The two chains' LLRs of one symbol arrive in the same cycle. The chain sum
(-14 to 14) of symbol ``j`` in repeat 0 is written to the LLR buffer; the
chain sums of repeats 1 to ``R - 1`` are added to it. A stored pair holds an
8-bit systematic and an 8-bit parity sum; 16 terms of at most 7 fit 8 bits,
so sums never saturate.

6.2 LLR buffer
--------------

The buffer holds 4,096 pairs in 8 two-port banks of 256 words of 32 bits.
Pair address ``a`` (12 bits) is in bank ``a[11:9]``, word ``a[8:1]``, and
half ``a[0]`` (half 0 in bits 15:0, systematic in the upper byte of each
half). The buffer is circular. Block ``i + 1`` starts at the first even
address after block ``i`` ends, modulo 4,096, so no word holds pairs of two
blocks. The decoder frees each word when it reads it.

Repeat 0 writes a half word with the byte mask. Later repeats read the word,
add and write it back. Each bank forms its own write data: it keeps a copy
of the chain sums and the half select, loaded with the symbol for a symbol
bound to that bank, and adds them to its own read word, so no sum crosses
the die in the cycle of the add. The combiner uses port A and the decoder
port B. A read and a write of one word never meet in one cycle, because the
combiner writes only words that it has allocated and the decoder has not
read.

6.3 Overflow
------------

Before a pair of repeat 0 is written, its word must be free, which it is
once the decoder has issued the read of the word's previous contents. If it
is not (the decoder is behind, for example during a long ``byte_ready``
stall), the frame is dropped from that point: its allocation is returned,
its remaining chips are discarded, FRAMES_DROPPED increments, and its output
is a single byte 0x00 with ``byte_last`` and ``byte_error``. A frame whose
``N`` is below 62, outside Section 2.4, is dropped in the same way at its
first symbol. Earlier and later frames are not affected. No other rule drops
a frame. Which frames a ``byte_ready`` stall drops depends on the decoders'
progress and is free. The count of dropped frames in front of a block stops
at 255, so a run of more than 255 drops between two accepted blocks gives 255
markers, while FRAMES_DROPPED and OVERFLOW count every drop.

Complete blocks wait for the decoder in a descriptor queue. A block holds an
entry from the cycle after the admission of its last pair until the decoder
takes it, unless it goes straight to the descriptor register from which the
decoder takes blocks (Section 6.4). A dropped frame holds no entry. Its marker is counted in the
entry of the next block, or in a tail count while no block follows. The
queue is sized by the buffer, so that it never limits: every accepted block
has at least 62 symbols, and all its words stay unread until the decoder
takes it. The table gives the sizing.

.. table:: Descriptor queue

   ======================================= ============================
   Figure                                  Value
   ======================================= ============================
   buffer words                            2,048
   words of the smallest block (N = 62)    31
   complete blocks that can wait           floor(2,048 / 31) = 66
   queue entries                           66
   bits of an entry                        33 settings and error, 8 for
                                           the dropped frames before it
   ======================================= ============================

With ``byte_ready`` high the queue fills only behind a long block. A block
of ``N`` symbols arrives over at least ``4 * N`` cycles and holds the
Viterbi decoder for about ``2 * N`` cycles plus its final traceback, so the
minimal frames that arrive meanwhile, one every 248 cycles at 4 chips per
cycle, are decoded once it ends, each in less time than the next takes to
arrive.

6.4 Hand-over
-------------

At the admission of the last pair of repeat ``R - 1``, the block is handed
to the decoders with its own settings (K, ``N``, ``B``, ``C``, ``K_LAST``
and its error flags, the last pair's included). A decoder always decodes a
block with the settings that the block's frame had, whatever frames follow
it.

A frame that follows directly must find its first word free. With cycle
``T`` the admission of the block's last pair, the next frame's first pair is
admitted in cycle ``T + 4`` at the earliest, because symbols come at least 4
cycles apart. A block of 4,095 or 4,096 symbols fills all 2,048 words, so
that pair is written to the block's first word, whose read must be issued
by ``T + 3``. This holds for every ``R``, symbol format and code, and more
so for a frame that follows after idle beats. The table gives the cycles
when the decoder is waiting for the block.

.. table:: Hand-over cycles

   ========= ===================================================================
   Cycle     Event
   ========= ===================================================================
   ``T``     last pair admitted, block pushed with its error flag
   ``T + 1`` block offered and taken by the Viterbi decoder
   ``T + 2`` read of the block's first word issued, one cycle inside the budget
   ``T + 3`` write-back of the last pair (``R`` of 2 or more), and the latest
             cycle for the first read
   ``T + 4`` earliest admission of the next frame's first pair
   ========= ===================================================================

The last pair's write-back goes to the block's last word, at least 30 words
after the first. The reader keeps at most two words ahead of the Viterbi
decoder, which takes a pair every 2 cycles, so that word is read long after
the write-back. An assertion checks that no word is read while a write-back
to it is pending, and another that no word is written before its read. A
block that finds the decoder busy with an earlier block waits in the queue,
and a following frame is then dropped only if its word is not free.

7 Viterbi decoder
=================

7.1 Branch and path metrics
---------------------------

For step ``t`` with stored sums ``Ls`` (systematic) and ``Lp`` (parity) the
branch metric of output pair ``(c0, c1)`` is
``bm = (c0 ? -Ls : Ls) + (c1 ? -Lp : Lp)``. Path metrics are 14-bit and
wrap; they are compared by the sign of their 14-bit difference. At the
start of a block state 0 has metric 0 and every other state -1024.

For the state ``x`` after a step, the predecessors are
``x0 = ((x << 1) & mask) | 0`` and ``x1 = x0 | 1`` (``mask`` = 2^(K-1) - 1),
and the input bit is bit ``K - 2`` of ``x``. The new metric is the larger of
``PM[x0] + bm(x0 -> x)`` and ``PM[x1] + bm(x1 -> x)``. The decision bit is 1
only when the second is strictly larger. One step takes two cycles, and the
64 ACS units close in one cycle. The compare takes the sign of
``PM[x0] - PM[x1] + (bm0 - bm1)``, which equals the candidates' 14-bit
difference, and the gap ``bm0 - bm1`` is registered with the branch metrics
(four gaps for K=7, four for K=3), so the compare does not wait for the
candidates' sums.

7.2 Traceback
-------------

Decision vectors are written to a circular survivor memory of 192 columns
(3 banks of 64), column ``t mod 192`` for step ``t``. Tracing back from
step ``e`` and state ``x`` gives ``u_e`` = bit ``K - 2`` of ``x``, then
``x = ((x << 1) & mask) | d_e[x]`` and ``e = e - 1``.

- After each step ``e = 64*i + 63`` (``i`` = 0, 1, ...) below ``N - 1``, a
  traceback starts from state 0 at step ``e``. The first 48 steps converge;
  the next 64 give the bits of steps ``64*i - 48`` to ``64*i + 15`` (those
  below 0 are dropped).
- After the last step, a traceback starts from state 0 at step ``N - 1`` and
  gives every bit not yet given.

Each traceback reads one column a cycle from the two banks that are not
being written, 112 reads in the 128 cycles that fill a bank, so the ACS
never waits for the traceback within a block. Bits leave in step order. The
next block starts after the final traceback of the previous one.

8 RS decoder and byte output
============================

The first ``6 * (S + 8*C)`` decoded bits of a block form the codewords; the
rest are the tail and padding and are dropped. Each codeword is stored in a
codeword buffer while its syndromes are computed, and corrected while it is
read out; the two buffers alternate. The corrected info symbols form the byte
stream of Section 2.4, and the frame's first ``B`` bytes leave on the byte
port. The last has ``byte_last``, and ``byte_error`` marks it when any
codeword of the frame was uncorrectable, a keystream underrun occurred or the
frame was dropped. ``byte_error`` is low on every other byte.

RS_CORRECTED counts corrected symbols, info and parity, and RS_FAILED
uncorrectable codewords.

A block of 62 or more symbols whose ``N`` breaks the rule of Section 2.4, so
that its last bit comes before the end of its codewords, reads zeros after
its last bit; bytes past the last codeword are zeros, and the frame still
gives ``B`` bytes. A frame of fewer than 62 symbols is dropped instead
(Section 6.3).

9 Configuration
===============

9.1 Shadow and active copies
----------------------------

The frame configuration and the finger tables are written into a shadow copy
in the register file. A COMMIT command copies the whole shadow into the
active copy once, for the first frame accepted after the command. The copy
takes effect where that frame's processing begins, 16 valid beats after its
``rx_start``, so the previous frame's tail is still processed with the old
values. A frame uses exactly one table.

The table is copied on the ``clk_core`` edge that ends the cycle in which
the front raises its copy request, and only while the commit state still
holds the frame's commit (COMMIT_TAKEN). The AXI reset clears the shadow and
the commit state from the same synchronizer output, so the table's clock
gate sees COMMIT_TAKEN low exactly when the shadow is cleared. A reset that
reaches the commit state before the copy edge, in the cycle of the copy
request or earlier, stops the copy, and the rake keeps the table of the
frame before it. A reset that reaches it on the copy edge or in the cycle
after finds the table already copied, and the weights switch two cycles
later from the rake's own copy. The frame's configuration fields were
copied at its acceptance and set how its beats are counted, so they stay in
every case. A core reset loses the frame and returns its commit to pending,
as before, and resets the rake's table. A CANCEL acts only on a pending
commit, so it never meets a copy.

While a commit is pending, a shadow write completes at once with SLVERR and
leaves the shadow unchanged, so the bus never waits for a frame. A CANCEL
command withdraws a pending commit, unless a frame has already been accepted
that takes it; the CANCEL then has no effect.

9.2 Frame configuration fields
------------------------------

Each accepted frame takes its configuration from the active copy, or from the
shadow when it takes a commit. The fields are listed in the interface
description (Section 6).

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

.. table:: Clocks

   =========== ========== ===========================================================
   Clock       Period     Relation
   =========== ========== ===========================================================
   clk_core    6.25 ns    main clock, shared with the front end and MAC
   clk_axi     12.5 ns    clk_core divided by two outside the block, rising edges
                          aligned, timed as synchronous
   tck         50 ns      asynchronous
   =========== ========== ===========================================================

Paths between ``clk_core`` and ``clk_axi`` are ordinary timed paths. An
event that crosses them uses the phase of ``clk_axi``, recovered in the
``clk_core`` domain from a toggle register, so that each event is seen
exactly once. Paths between ``tck`` and ``clk_core`` pass through two-flop
synchronizers or registers held stable by a synchronized handshake.

10.2 Resets
-----------

Each clock has its own reset input. ``rst_core_n`` and ``rst_axi_n`` are
sampled by a two-flop synchronizer in their own domain, both when asserted
and when released, so a domain enters and leaves reset on its own clock edge
and never disturbs the other running domain. ``trst_n`` resets the TAP
asynchronously and is released directly.

.. table:: What each reset does alone

   ============ ======================================================================
   Reset        Effect
   ============ ======================================================================
   rst_core_n   Fronts, rakes, noise trackers, combiner, decoders, MBIST and the
                core part of the register file are reset. ``byte_valid`` is low and
                chips are ignored and not counted. The register file keeps answering;
                status reads return the values that the core holds in reset. The
                active copy returns to the shadow's reset values, finger tables
                included, so the first frame after the reset must take a commit to
                give bytes (interface description, Section 8.4). The commit state
                belongs to the register domain, so a COMMIT or CANCEL written during
                the reset acts on it at once and applies to the first frame accepted
                after the reset.
   rst_axi_n    The register file is reset: shadow, ENABLE, interrupt state and the
                pending commit clear, and the AXI ready outputs are low. The active
                copy is kept. Frames already accepted decode to the end with their
                own configuration. A frame that took a commit and whose table copy
                comes after the reset keeps the table already in the rakes (Section
                9.1). No new frame is accepted until ENABLE is written again.
   trst_n       The TAP enters Test-Logic-Reset with IDCODE selected. A running MBIST
                finishes.
   ============ ======================================================================

No port accepts a transfer while the logic behind it is in reset.

10.3 Modes
----------

.. table:: Modes

   ======= ==================== =================================================
   Mode    Clocks               Case analysis
   ======= ==================== =================================================
   func    6.25, 12.5, 50 ns    test_mode = 0, scan_en = 0
   shift   all at 50 ns         test_mode = 1, scan_en free
   mbist   6.25, 12.5, 50 ns    test_mode = 0, scan_en = 0, SRAM BIST enable = 1
   ======= ==================== =================================================

In ``test_mode`` the clock gates are forced on, the reset synchronizers are
bypassed and the SRAMs are held disabled.

11 Memory BIST
==============

MBIST is started through the TAP. It waits until the datapath is idle,
keeping the receiver disarmed meanwhile, then runs March C- on every macro
at once through the macros' BIST ports:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``, with
all-zero and all-one words. The two-port banks then run the same elements a
second time, writing through port A and reading through port B, so that
port B's decoder and read path also see both values. Each collar compares
read data one cycle after capture. A macro's ``BIST_EN`` changes only with
both ``MEN`` and ``BIST_MEN`` low for one cycle on each side. Done, busy and
one fail bit per macro are read through the TAP and the register file. The
start request and the status cross between ``tck`` and ``clk_core`` through
a four-phase request and acknowledge, which the interface, Section 7.1,
specifies together with the run's length.

.. table:: Macro numbering for MBIST results

   ========= ========================= ===================================
   Bits      Macros                    Use
   ========= ========================= ===================================
   7:0       LLR banks 0 to 7          RM_IHPSG13_2P_256x32_c2_bm_bist
   10:8      survivor banks 0 to 2     RM_IHPSG13_1P_64x64_c2_bm_bist
   12:11     noise windows 0 and 1     RM_IHPSG13_1P_256x16_c2_bm_bist
   14:13     codeword buffers 0 and 1  RM_IHPSG13_1P_256x16_c2_bm_bist
   ========= ========================= ===================================

The table gives the memory fault classes that the test detects.

.. table:: Fault classes of the memory test

   ============================ ==================================================
   Fault class                  Detected
   ============================ ==================================================
   stuck-at cell                yes, 0 and 1, through either port
   transition fault             yes, rising and falling, through either port
   address-decoder fault        yes, two addresses on one word among them, through
                                either port
   coupling between words       yes, inversion, idempotent and state coupling,
                                through either port
   coupling within a word       no, because each word holds all zeros or all ones
   retention and read disturb   no
   pattern-sensitive fault      no
   ============================ ==================================================

12 Performance
==============

At the highest-rate format a symbol arrives every 4 cycles per chain and the
Viterbi decoder takes 2 cycles a step, so the decoders have twice the needed
rate. The block never stops the chips: it accepts 4 chips per chain per
cycle, against the 3.12 that 499.2 Mchip/s gives at 160 MHz.

The power workload is taken over a window in which both decoders work on one
long block while the rakes and the combiner process the next, so that the
activity is that of the peak state.

13 Memories
===========

Every SRAM is the kit's macro behind a wrapper that registers all its
inputs and captures the read data straight from the macro's pins. A request
presented to a wrapper in cycle ``t`` gives its read data in cycle ``t + 3``.
Every macro's ``*_DLY`` pins are tied to 1, and ``*_BIST_CLK`` is on the net
of ``*_CLK``. The table gives each memory and its access rate at the
highest-rate format.

.. table:: Memories

   ================== ===== ================================= =================== ===============================================
   Use                Count Macro                             Size (um)           Access
   ================== ===== ================================= =================== ===============================================
   LLR buffer         8     RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97     port A: 1 write or read-modify-write each 4
                                                                                  cycles; port B: 1 decoder read each 4 cycles
   Survivor memory    3     RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36      1 write each 2 cycles; 112 traceback reads in
                                                                                  each 128 cycles on the two other banks
   Noise window       2     RM_IHPSG13_1P_256x16_c2_bm_bist   236.8 x 118.78      1 read and 1 write per symbol
   RS codeword buffer 2     RM_IHPSG13_1P_256x16_c2_bm_bist   236.8 x 118.78      ping-pong, 1 write per symbol, 1 read per
                                                                                  symbol at read-out
   ================== ===== ================================= =================== ===============================================

The macros take 1.034 mm2, against the 0.8 mm2 estimate of the
requirements, because the two-port 256x32 and the 64x64 macros are larger
than estimated.

14 Timing budgets
=================

At the slow corner (1.08 V, 125 C), with 190 ps of setup uncertainty and 5%
derate, a register-to-register path has about 5.0 ns for logic and wire.
The budgets below follow.

.. table:: Budgets

   ======================== ==============================================================================
   Path                     Budget
   ======================== ==============================================================================
   SRAM read                clock-to-output 5.26 to 5.57 ns; the capture register sits in the row in front
                            of the pin, and the macro clock may arrive up to 0.3 ns early
   SRAM address and data    at least 4 ns after the input setup of up to 0.85 ns
   Viterbi ACS              path metric, add, compare and select close in one cycle
   Noise-floor loop         at most 20 cycles from a symbol's metrics to the floor that includes it
                            (6 as built)
   Soft chips and keystream 2.2 and 2.5 ns of input delay, registered at the pin
   Decoded bytes            3.1 ns in (``byte_ready``) and out
   Registers                5.6 ns each way against ``clk_axi``
   JTAG                     50% of the TCK period in, 20% out, against the pin
   JTAG reset (``trst_n``)  released at most 40% into the TCK period, against the mean clock arrival,
                            so that the falling-edge TDO register keeps its recovery time
   Scan                     40% of the shift clock
   tck crossings            one ``clk_core`` period, bounded by ``set_max_delay``
   ======================== ==============================================================================

The three ready inputs of outgoing handshakes drive register enables
directly: ``byte_ready`` has about 2.9 ns and the two AXI readies about
6.7 ns to their enables. Placed timing at the slow corner, with scan
flip-flops, clock gates, OCV and uncertainty, must be within 5% of the
period (WNS above -0.31 ns) before routing starts; long paths are fixed in
the RTL.

15 Floorplan and power
======================

15.1 Outline
------------

The outline is a rectangle 1.4 times as wide as high, sized so that the
standard cells (every scan-domain flip-flop counted at its scan size) and
the macros fill 62% of the core. It was fixed at RTL freeze from the
measured cell area, and later RTL changes keep it. The figures below are
those of run ``acs-gap``.

.. table:: Outline

   ============================ =========================
   Figure                       Value
   ============================ =========================
   standard-cell area           1,958,041 um2
   macro area                   1,034,109 um2
   core                         2,644.8 x 1,810.6 um
   die                          2,709.1 x 1,931.6 um
   die area                     5.23 mm2 (cap 7 mm2)
   starting utilization         62.5%
   ============================ =========================

After the clock tree and repair (15 to 20% growth), decap (8% of the rows)
and spares, the rows are about 80% full, so the west band, which holds the
rakes, has a placement density limit of 74%. Two more limits are set after
a first placement: 62% over the box that holds the middle 90% of the ACS
registers, which keeps each unit's logic beside its registers, and 55% over
the rows between the survivor banks' east keep-out and the core's east
edge, which are the only way past the banks for vertical wires.

15.2 Macros and pins
--------------------

The macros stand in strips along the north and south edges, R0 in the north
strip and MX in the south strip, so every pin edge faces the core. No pin
edge faces another macro. A macro inside the core has at least 100 um of
rows in front of its pin edge. Keep-outs are 15 um on the pin edge and 20 um
elsewhere. The floorplan script places the macros by query from the
outline's edges.

.. table:: Regions

   ============================== ===============================================================
   Region                         Contents
   ============================== ===============================================================
   North strip, west to east      noise window 0, LLR banks 0, 1, 2
   South strip, west to east      noise window 1, LLR bank 3, pin window of 400 um, LLR bank 4,
                                  RS codeword buffer 0
   West band                      chain 0 front and rake in the north half, chain 1 in the south
   Centre                         noise-floor logic, LLR scaling, combiner
   East interior                  LLR banks 5 to 7, survivor banks 0 to 2 beside the ACS array,
                                  RS codeword buffer 1
   East edge                      RS decoder and byte output
   South centre                   register file, TAP and MBIST controller above the pin window
   ============================== ===============================================================

Chips and keystream enter on the west edge, bytes leave on the east edge,
and AXI, JTAG, scan, clocks and resets use the pin window in the middle of
the south edge.

15.3 Power grid
---------------

The block owns Metal1 to Metal5 and TopMetal1; TopMetal2 belongs to the
chip grid and holds no block shape. The grid has Metal1 followpin rails,
Metal5 straps over the SRAMs that cross their Metal4 supply pins, TopMetal1
vertical straps and a TopMetal1 ring. Each rail has exactly five taps,
TopMetal1 block pins under the chip's TopMetal2 straps: VDD three on the
north edge and two on the south, VSS two on the north and three on the
south, interleaved evenly. Static drop is at most 2% at 1.25 times the peak
workload's power, which is 1.6% at the workload's own power, since static
drop is linear in current.

Taps of one rail lie 1,070 to 1,080 um apart on an edge (centres at x =
274.24, 1,354.56 and 2,434.88 um for VDD on the north edge and 284.64,
1,354.56 and 2,424.48 um for VSS on the south edge, the two-tap rows
between them), and feed the straps through the ring, so the ring's north
and south sides carry most of the lateral current. They are 24 um wide,
under the 30 um at which TopMetal1 needs slits; the east and west sides are
10 um, the straps 10 um at a 100 um pitch. The outer ring's straps pass
under the inner ring on Metal5 jumpers. Seven 1.16 um pieces under a 10 um
strap end, with 14 cuts there, put about 0.74 ohm in series with each VDD
strap end, so that VDD, the outer ring, dropped more than VSS (run
``em-grid``). Each end of an outer-ring strap therefore widens into a 28 um
TopMetal1 pad between the inner ring and the core edge, over nineteen
jumper pieces with two rows of cuts under the pad, kept clear of the edge
rail's via stack, and a column of cuts under the outer ring.

A first grid with a 6 um ring and 4 um straps measured 3.33% on VDD
(40 mV, west edge, mid-height) and 2.18% on VSS (run ``signoff-first``).
With the narrow joints the grid measured 1.56% on VDD (18.8 mV) and 0.96%
on VSS (11.5 mV) over the peak workload window (run ``signoff-clean``), and
1.62% on VDD on the layout rebuilt for the MBIST change (run
``signoff-1.1b``). With the wide joints it measured 1.34% on VDD (16.1 mV)
and 1.01% on VSS (12.1 mV) (run ``signoff-1.1``), and on main's signed-off
layout 1.40% on VDD (16.8 mV) and 1.03% on VSS (12.4 mV) (run
``signoff-1.1c``).

.. table:: Power grid

   ============================ =========================
   Figure                       Value
   ============================ =========================
   ring, north and south sides  24 um TopMetal1
   ring, east and west sides    10 um TopMetal1
   ring spacing, core offset    3 um, 5 um
   straps                       10 um TopMetal1, pitch 100 um
   outer-ring strap ends        28 um TopMetal1 pad
   jumpers                      19 x 1.16 um Metal5, 38 cuts under each pad
   rails                        0.44 um Metal1
   SRAM straps                  2 um Metal5, pitch 10 um
   core to die                  32.16 um east and west, 60.48 um north and south
   ============================ =========================

16 Clock trees
==============

The ``clk_core`` tree starts at its pin in the south pin window and runs as
a balanced tree with at most 8 sinks a buffer, the Liberty fanout limit.
Insertion delay is at most 3.0 ns at the slow corner to every register and
macro clock pin, because the block shares the chip clock tree with the front
end and MAC. The SRAM clock pins may be clocked up to 0.3 ns early. The
clock pins of every SRAM, both ports of the LLR banks included, are aimed
0.2 ns early, because their read data (5.5 to 5.6 ns clock to output at
the slow corner) reach the capture registers late in the cycle. No clock pin
exceeds 150 ps of slew at the typical corner.
``clk_axi`` has its own tree, balanced to the ``clk_core`` arrival at the
crossing registers, and ``tck`` has its own.

17 Test and physical margins
============================

Every functional flip-flop on ``clk_core`` and ``clk_axi`` is a scan
flip-flop. Chains are stitched by location after the first global placement,
one clock domain a chain, at most 1,000 flip-flops a chain, and none ends on
a synchronizer's first stage. ``SCAN_CHAINS`` is 21: 20 chains of 980 or
981 on ``clk_core`` (19,602 flip-flops) and one of 607 on ``clk_axi`` (run
``flow-1.3e``). The ``tck`` domain is tested through the TAP.

Decap cells fill at least 8% of the row area before detailed routing, with
no 100 um square of rows without one. Spare groups of gates and flip-flops,
tied off, make up 1% of the instances on a grid of at most 240 um, so that
every standard cell is within 200 um of a group. Metal fill brings every
block-owned layer within the density rules on the final GDS. It is laid as
squares on a grid (4.5 um squares 0.6 um apart on Metal1 to Metal4, 3 um
squares 1.2 um apart on Metal5, 5 um squares 3 um apart on TopMetal1), kept
0.45 um from the layer's own shapes and off the SRAMs below Metal5. Where a
square is cut by a shape, the largest rectangle in each piece stays if it is
at least 1 um wide both ways, so every fill shape is a rectangle that meets
the fill width and space rules. Activ fill is laid the same way in 3.4 um
squares 1.6 um apart, because the rows and SRAMs alone fall short of the
35% Activ minimum. It is kept 1.1 um off every cell, which holds it at the
Activ fill spacings from Activ, GatPoly, Cont and NWell. GatPoly has no
fill, since the cells and SRAMs alone meet its 15% minimum.

Density is measured by the project's own check of the final GDS
(``make check-density``). It holds every rule of the kit's density deck
except those of TopMetal2: the global and 800 um window limits of Activ and
of Metal1 to Metal5, the global limits of GatPoly, TopMetal1 and LBE, and a
slit share of at least 6% in every plate wider than 35 um on Metal1 to
TopMetal1. Note that a plate without any slit fails this check, although
the kit's deck measures only plates that hold a slit. The check also holds
the fill to its width and space rules and requires TopMetal2 to be empty.
Sign-off does not run the kit's density deck,
because that deck also holds TopMetal2 to its global minimum, and TopMetal2
is the chip grid's layer. Its density is a chip-level item.
