.. ============================================================================
.. bench-reset-read.rst : core reset during an LLR block read
.. ============================================================================

===================================
Core reset during an LLR block read
===================================

1 Run
=====

Run ``bench-reset-read`` is ``signoff run signoff/tenonel_smc.toml --only
lock,design,bench -j 4`` on the RTL of commit ``d9f3c71``, unchanged, with
the bench's new run ``test=reset_read``. The same command on commit
``738c560``, before the new run, gives the figures before the change.

2 Cause and fix
===============

Every core reset of the bench came while the LLR reader was idle, so a lost
reset of a reader register that returns to its reset value at the end of
each block went unseen (run ``signoff-second``). The new run asserts
``rst_core_n`` while the reader feeds the Viterbi decoder. Its expected
behaviour follows *Tenonel-SMC specification*, Section 10.2, and
*Tenonel-SMC interface*, Section 8.4.

The case contains three frames. Frame 0 is a K=7 block of 1,400 steps and
120 bytes. Frame 1 follows it back to back. The reset is asserted once
16 bytes of frame 0 have left, and the run checks that this is before the
decoder has taken half of the block's steps and while frame 1 is still in
its payload. During the reset STATUS must
read CORE_RESET alone, and a COMMIT then applies to frame 2. Frame 2 (K=3,
two repeats, another finger table) starts in the first cycle after the
reset. A STATUS read from the first ``clk_axi`` edge must find DEC_BUSY
clear, since no frame's processing has begun yet. Frame 2 must then give
exactly the model's 30 bytes and nothing else, and the counters and the
interrupt must be those of frame 2 alone.

The model marks frame 0 as cut: its bytes are written to the case files
in full, and the bench accepts those that leave before the reset. The
generator stores the mark in bit 28 of the frame word. The comment line of
every frames file changed with it, and the other case data are unchanged.

3 Results
=========

The lines below are sign-off's own.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 78 s

In the new run the reset came at cycle 7,138, with 22 of the 120 bytes of
frame 0 out (its log with ``+verbose``). The run simulates 11,047 cycles in
0.15 s. The table compares
the bench before and after the change.

.. table:: Before and after

   ============================ ================= =================
   Figure                       commit 738c560    bench-reset-read
   ============================ ================= =================
   bench runs                   11                12
   bench items                  16 of 16          17 of 17
   simulation, all runs         8.5 s             7.6 s
   bench check with its build   87 s              78 s
   ``bench_min_cycles``         14,243            11,047
   ============================ ================= =================

Both totals vary with other work on the machine by more than the new run
adds.

On a scratch copy of the RTL whose LLR reader does not reset its busy state
(``active``), the eleven earlier runs passed and ``test=reset_read``
failed:

::

   MISMATCH 44693.8 ns: STATUS during the core reset: register 00c reads 00000088, expected 00000080 under mask 000000ff

4 Not checked
=============

Coverage, mutants and gate-level simulation were not run for this change.
The bench does not see the reader itself, so it judges from the ports alone
that the reset falls inside block 0. It does not check that a word read is
in flight in the cycle of the reset.
