.. ============================================================================
.. bench-axi-reset.rst : AXI reset against a committed frame's table copy
.. ============================================================================

================================================
AXI reset against a committed frame's table copy
================================================

1 Runs
======

Run ``bench-axi-reset-1.1`` is ``signoff run signoff/tenonel_smc-eco.toml
--only design,bench -j 4`` in a clean clone of commit ``09d2930``, after
``make eco-sources ECO_PATCHES="eco/bench.patch eco/constraints.patch"``.
It leaves out ``eco/rtl.patch``, so the bench of release 1.2 meets the RTL
of release 1.1, commit ``c487647``. Run ``bench-axi-reset-1.2`` is the
bench check of run ``signoff-1.2``, on the ECO's copy of the sources with
every patch of ``eco/``.

2 Case
======

Release 1.1 copies a committed frame's finger table from the shadow at the
frame's processing start. An AXI reset between the frame's acceptance and
that copy clears the shadow, and the frame decodes with zero weights. In
release 1.2 each rake copies the table only while COMMIT_TAKEN still holds
the frame's commit, and otherwise keeps the table of the frame before it
(*Tenonel-SMC specification*, Section 9.1, and *Tenonel-SMC interface*,
Section 8.4).

The bench's run ``test=resets`` now goes on, after its earlier checks,
with case ``reset_copy``: 11 frames written by the model, which takes the
table of each frame from the rule above. Let P0 be the ``clk_core`` edge
before the ``rx_start`` beat. The 16th beat after it is taken at P17, the
front's copy request is high from P18, and the table is copied at P19. The
bench lets ``rst_axi_n`` fall in a chosen cycle after ``rx_start``, and the
domain's synchronized reset reaches the commit state two rising
``clk_axi`` edges later. The table below gives the edge that it reaches.

.. table:: Frames of case reset_copy

   ===== ====== ============================================ ====================
   Frame Commit AXI reset reaches the commit state           Table of the frame
   ===== ====== ============================================ ====================
   0     yes    P7, core reset before the frame              reset table (zeros)
   1     no     none                                         reset table
   2     yes    P18, the edge that raises the copy request   reset table
   3     yes    P19, the copy edge                           its own
   4     no     none                                         frame 3's
   5     yes    P7                                           frame 3's
   6     yes    P18                                          frame 3's
   7     no     none                                         frame 3's
   8     yes    P19                                          its own
   9     yes    P18, core reset between frames 8 and 9       reset table
   10    yes    P20, one edge after the copy                 its own
   ===== ====== ============================================ ====================

Every byte of every frame is compared with the model. After each AXI reset
the bench reads COMMIT_PENDING, COMMIT_TAKEN, ENABLE and FINGER0[0] as 0,
and at the end the counters and STATUS.

3 Results
=========

.. table:: Bench on both RTLs

   ===================== ============= =============== =====================================================
   Run                   RTL           Bench           First failure
   ===================== ============= =============== =====================================================
   bench-axi-reset-1.1   ``c487647``   FAIL, 16 of 17  run test=resets: byte 60 of frame 5 reads 00 for dc
   bench-axi-reset-1.2   with the ECO  PASS, 17 of 17  none
   ===================== ============= =============== =====================================================

On release 1.1's RTL, rerun with Verilator's error limit raised, 44 bytes
of frames 5, 6 and 7 and the RS_FAILED count (0 for 2) fail, and nothing
else. Frames 0, 2 and 9 do not tell the releases apart, since the table
that release 1.1 copies from the cleared shadow equals the reset table.
Frames 3 and 8, where the reset meets the copy edge, are settled by event
order in a simulation without delays; on the layout they rest on the
reset's removal timing at the table registers.

The four mutants of the changed enable in ``eco/faults/`` are planted faults
of the ECO's sign-off configuration. The enable as ``cfg_load`` alone and as
``cfg_load | commit_taken`` fail frames 5 to 7 of this run, and the enable
held low or inverted fails every run. The twelve runs take 11.8 s together,
against 9.1 s before the case.

The gate-level runs of this bench on the ECO's synthesis and final netlist
are sign-off's gatesim (run ``signoff-1.2``).
