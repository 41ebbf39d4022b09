.. ============================================================================
.. mutant-proof.rst : the two surviving mutants against the original RTL
.. ============================================================================

========================================
Surviving mutants proved port-preserving
========================================

1 Run
=====

Sign-off's mutant check of run ``signoff-sixth`` leaves two mutants that
the bench does not catch:

.. table:: Surviving mutants of run signoff-sixth

   ====== ========================== ==========================================================
   Number Source line                Change
   ====== ========================== ==========================================================
   22     smc_rs_decoder.sv, 144     ``result_buffer`` loads ``word_buffer`` in every idle
                                     cycle, not only when ``word_valid`` is high
   23     smc_comb_read.sv, 45       ``words_left`` has no reset and clocks its next value
                                     while the reset is held
   ====== ========================== ==========================================================

Run ``mutant-proof`` is ``make mutant-proof`` on the RTL of commit
``84565f7``, with the equivalence checker at 3 threads. For each case of
``flow/mutants/cases.tsv`` the target copies the design files twice into
``build/mutant_proof/CASE/in``, applies the case's patch from
``flow/mutants/`` to one copy with no fuzz, and proves the patched unit
against the original. Both designs start with their reset (``rst_n``) low
for the first clock cycle. Every input, the reset and ``test_mode``
included, is free from the second cycle on, so a reset in the middle of a
block is covered. Registers without a reset power up at any value.
Constants that the RTL leaves as x stay free in the original and are 0 in
the mutant. The SRAM macros are compared at their pins: each design must
drive the same pin values in every cycle, and both read the same data. The
whole run took 2.5 minutes.

Mutant 23 is proved on its own unit, the LLR reader. Mutant 22 changes an
output of its unit (``result_buffer`` differs while the decoder is idle),
so it is proved on the RS decoder and byte output (``smc_rs``), the unit
that reads ``result_buffer``. There the intake, the key equation and the
root search are compared at their pins like the macros: their inputs must
be equal in both designs, and their outputs are taken as free and shared.
This allows more behaviour than the units have, so an equal result holds
for the real units too. With these three units inside the scope, the
checker found no relation between the registers within its budget of
900 s.

2 Results
=========

The other three cases must come out different. ``m22-unit`` is mutant 22 on
its own unit, ``m20-planted`` is mutant 20 of the same draw (the byte
queue's ``byte_room`` inverted in the byte output, caught by the bench),
and ``pointer-planted`` leaves the LLR reader's ``read_pointer`` without a
reset. Any other verdict, a time-out or an undecided proof fails the
target.

.. table:: Verdicts of run mutant-proof

   ================ ================ ================ ================ ======== ==========================
   Case             Scope            Expected         Verdict          Time, s  First difference
   ================ ================ ================ ================ ======== ==========================
   m22              smc_rs           equivalent       equivalent       150
   m23              smc_comb_read    equivalent       equivalent       1
   m22-unit         smc_rs_decoder   not equivalent   not equivalent   1        result_buffer, frame 4
   m20-planted      smc_rs           not equivalent   not equivalent   1        intake pin word_ready,
                                                                                frame 8
   pointer-planted  smc_comb_read    not equivalent   not equivalent   1        b_addr[1], frame 3
   ================ ================ ================ ================ ======== ==========================

Both proofs are unbounded: the checker's certificate for the reset mode,
with registers matched freely rather than one to one, was accepted by its
proof checker. The same target with a budget of 30 s
(``make mutant-proof MUTANT_ONLY=m22 MUTANT_BUDGET_S=30``) ends with no
answer for ``m22`` and fails with exit 2.

3 What it does not show
=======================

The proofs hold for the two units with one clock and the reset of the
clock domain. How the reset reaches the units (the synchronizer and its
``test_mode`` bypass) and the cycles before the first reset are outside
them, as are glitches on the reset between clock edges and the crossings
of other clocks. The intake, key equation, root search and SRAM macros are
not part of the proof of mutant 22. The mutants are rebuilt from patches
of the source lines, not taken from sign-off's mutated netlist, so the
patches follow the change that sign-off names for each number.
