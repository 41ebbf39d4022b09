.. ============================================================================
.. mbist-faults.rst : MBIST against faults planted in the SRAM models
.. ============================================================================

============================
MBIST against planted faults
============================

1 Runs
======

Until this run MBIST had been simulated on fault-free memory models only.
The bench ``flow/tb_mbist_faults.sv`` binds a fault injector into each of
the kit's three SRAM models, so that the kit's files stay unchanged and
one bench serves the RTL and the flattened final netlist. Each run resets
the block, plants one fault, starts MBIST through the TAP, polls
MBIST_STATUS until DONE and reads MBIST_RESULT through AXI. A run passes
when DONE is set and both readings hold exactly the faulty macro's fail
bit.

The faults act one nanosecond after the model's clock edge. A stuck-at
cell holds its value, a transition fault refuses one direction of change
on a write, an address alias makes a second address reach the word, and
the coupling fault is the idempotent kind in which a rising write of bit
``b`` of word ``w`` sets bit ``b`` of word ``w + 1``. A port-B fault leaves
the array true for port A and acts on port B's reads alone.

The 40 runs are the fault-free run, each of the six classes in an LLR bank
through port A, through port B alone, in a survivor bank and in a noise or
codeword buffer, and one stuck-at cell in each of the 15 macros. The
self-test runs a fault in one macro while another macro's bit is expected,
and no fault while a bit is expected, and both must fail.

2 Results
=========

On the RTL of commit ``84565f7`` and on the final netlist of release 1.0,
36 of 40 runs passed. The four port-B runs below failed with no fail bit
set, identically on both.

.. table:: Runs missed before the change, commit 4c71df7

   ================ ========================================== ==========================
   Run              Fault                                      Fail bits read
   ================ ========================================== ==========================
   llr6-b-stuck0    stuck-at-0, word 100 bit 12, port B        none
   llr0-b-rise      rising transition, word 17 bit 8, port B   none
   llr2-b-alias     port-B address 3 reaches word 140          none
   llr3-b-coupling  rising word 127 sets word 128, bit 16      none
   ================ ========================================== ==========================

Port B read every word once, after ``down(r1,w0)`` had left the array all
zeros, so it never read a 1 and could not tell two zero words apart. The
controller now runs March C- a second time on the LLR banks, writing
through port A and reading through port B (commit ``c487647``). A run
takes about 5,140 cycles instead of 2,840.

.. table:: MBIST fault runs before and after the change

   ======================== ============ ============ ============
   Bench                    Before,      After,       Self-test
                            RTL          RTL
   ======================== ============ ============ ============
   runs passed              36 of 40     40 of 40     2 of 2 fail
   injector check           pass         pass
   simulation time          10 s         30 s         2 s
   ======================== ============ ============ ============

The final netlist of the rebuilt layout is run by ``make mbist-faults``
within ``make signoff``, and its result is in that run's record.

3 Not covered
=============

- One fault is planted a run, and the runs have no timing.
- Coupling within a word is not planted. The test cannot find it, because
  every word is all zeros or all ones (specification, Section 11).
- Only one address-decoder kind (two addresses on one word) and one
  coupling kind are planted.
- A port-B stuck-at fault sits in the read path only, since port B is never
  written.
