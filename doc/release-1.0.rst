.. ============================================================================
.. release-1.0.rst : Tenonel-SMC release 1.0 note
.. ============================================================================

=======================
Tenonel-SMC release 1.0
=======================

1 Release
=========

Release 1.0 delivers ``tenonel_smc``, the payload combiner and FEC decoder
of an IEEE 802.15.4z HRP UWB receiver, as a hard block in IHP SG13G2 at
160 MHz with 15 SRAM macros. It holds the block's hand-off views, its
documents and the sign-off configuration that judges it.

The block is signed off. ``make signoff`` on a clean checkout of commit
``13ba155`` rebuilt the layout and the views, passed every own check and
gave SIGNOFF PASS with 28 checks passed (run ``signoff-clean``). The
release run, ``signoff run --release`` on the same layout, gave
SIGNOFF PASS (run ``release-1.0``). The open-item list is empty. Each
figure in this note names its run.

2 Contents
==========

2.1 Views
---------

``make views`` writes the views from the final database into
``build/views``. The table lists them. *Tenonel-SMC integration notes*,
Section 9, says how each was made and what of them is not signed off.

.. table:: Views

   ====================== ======================================================================
   File                   Content
   ====================== ======================================================================
   tenonel_smc.v          netlist of the final database
   tenonel_smc.lef        LEF abstract, 2,709.12 x 1,931.58 um, 305 signal pins and 2 supply
                          pins
   tenonel_smc.gds        filled final layout, the GDS that sign-off read
   tenonel_smc.func.sdc   constraints of mode func after the clock tree
   tenonel_smc.shift.sdc  constraints of mode shift after the clock tree
   tenonel_smc.mbist.sdc  constraints of mode mbist after the clock tree
   tenonel_smc.typ.spef   parasitics of the final database, typical extraction
   tenonel_smc.slow.spef  typical parasitics, capacitance scaled by 1.12
   tenonel_smc.fast.spef  typical parasitics, capacitance scaled by 0.88
   tenonel_smc.slow.lib   timing model at slow_1p08V_125C, mode func
   tenonel_smc.typ.lib    timing model at typ_1p20V_25C, mode func
   tenonel_smc.fast.lib   timing model at fast_1p32V_m40C, mode func
   work/                  the func constraints that the timing models were written from
   ====================== ======================================================================

2.2 Documents
-------------

The table lists the documents of the release.

.. table:: Documents

   ============================== ======================================================================
   Title                          Content
   ============================== ======================================================================
   Tenonel-SMC specification      function, formats, clocks, resets and modes, memories, timing budgets,
                                  floorplan, power grid, clock trees and test margins
   Tenonel-SMC interface          ports, registers, TAP and the ordering rules
   Tenonel-SMC plan review        findings of the two plan reviews and the test or run that covers each
   Tenonel-SMC integration notes  abstract, pins, supplies, clocks, port budgets, resets, test, power,
                                  views and the tapeout checklist
   Tenonel-SMC release 1.0        this note
   Tenonel-SMC flow tools         the tools of the flow, their versions and the step each runs
   run records                    one record a run, and the run table
   ============================== ======================================================================

2.3 Sign-off configuration
--------------------------

The sign-off configuration stands in ``signoff/``. The table lists its
files.

.. table:: Sign-off configuration

   ======================== ============================================================================
   File                     Content
   ======================== ============================================================================
   tenonel_smc.toml         design, netlist, DEF and GDS, the three macros, the modes func, shift and
                            mbist on one SDC, the related clocks, the allowed unread inputs, the
                            inserted scan ports and the crossings
   tenonel_smc.limits.toml  the limits of the specification: the cell ceiling, IR drop, routing top
                            layers, clocks, port budgets and goals (throughput, die area and aspect)
   pending                  open items, one a line, each with its reason
   ======================== ============================================================================

The limits give ``trst_n`` an input budget of 40% of the TCK period, take
power over the workload's peak window (``power_from_ns`` to
``power_to_ns``), leave the kit's density deck off and bound the die area
to the outline fixed at RTL freeze. Density is measured instead by the
project's check of the final GDS (``make check-density``), because that
deck also holds TopMetal2, the chip grid's layer, to its global minimum.

3 Commits and runs
==================

The table gives the commits and runs that the release rests on.

.. table:: Commits and runs

   ================== ================== ================================================================
   Item               Commit or run      Note
   ================== ================== ================================================================
   RTL                commit 84565f7     frozen, with the registered ACS gaps
   Flow               commit 13ba155     ECO aimed at 0.10 ns of setup, views' SPEF scaled as sign-off's
   Bench              commit 6d241ca     12 runs
   Layout and views   run signoff-clean  make signoff on a clean checkout of 13ba155, 105 minutes
   Sign-off           run signoff-clean  signoff 1.6d, whole, SIGNOFF PASS, recorded at commit 5e2d2ac
   Release run        run release-1.0    signoff run --release on the same layout, SIGNOFF PASS, 30 checks
   Test command       run ci-1b734f1     make test on a clean clone of commit 1b734f1, passed in 1,245 s
   ================== ================== ================================================================

The table gives the headline figures of the release with the run that
measured each. *Tenonel-SMC integration notes*, Section 10, gives every
tapeout item.

.. table:: Figures

   ========================================== ================================================ ==============
   Figure                                     Value                                            Run
   ========================================== ================================================ ==============
   sign-off checks                            28 passed, none open                             signoff-clean
   setup slack, slow, func and mbist          +0.031 ns                                        signoff-clean
   hold slack, fast, every mode               +0.062 ns                                        signoff-clean
   die                                        2,709.12 x 1,931.58 um, 5.23 mm2, aspect 1.4025  signoff-clean
   placed instances                           107,246                                          acs-gap
   clk_core insertion delay, slow             2.318 ns                                         signoff-clean
   power, peak window, typical                291.64 mW                                        signoff-clean
   static IR drop, VDD / VSS, peak window     1.56% / 0.96%                                    signoff-clean
   DRC / LVS                                  0 / 0 faults                                     signoff-clean
   bench, gate-level runs                     17 of 17, 24 of 24                               signoff-clean
   coverage, lines / branches                 99.7% / 99.3%                                    signoff-clean
   mutants, all / control                     28 of 30 / 20 of 20                              signoff-clean
   throughput                                 4.0 chips per chain per cycle                    signoff-clean
   ========================================== ================================================ ==============

4 Known limitations
===================

4.1 Limitations and weaknesses
------------------------------

Nothing is open at sign-off. The limitations and weaknesses below are
listed in the README and the plan review, and none fails a target:

- The placed instance count is 107,246 against the planned 103,000, with
  ``FINGERS`` at its lower bound of 4 (run ``acs-gap``). The plan review's
  finding B1, that the cell ceiling allows three times the planned logic,
  was not adopted, and the ceiling stays at twice the plan.
- Two mutants survive the draw (run ``signoff-clean``). One loads the RS
  decoder's result buffer select while idle, and the other leaves the LLR
  reader's word count without a reset. ``make mutant-proof`` proves that
  neither changes an output of the unit that reads it, from a one-cycle
  reset with every input free (run ``mutant-proof``).
- The bench resets the core while the LLR reader is active (run
  ``bench-reset-read``). A word read in flight in the very cycle of the
  reset is not checked, since the bench sees only the ports.
- Sign-off's setup margin is +0.031 ns, inside the ACS array (run
  ``signoff-clean``). The flow's extraction reads up to 0.087 ns more slack
  there than sign-off's, and the ECO stage aims at 0.10 ns for that reason,
  which leaves 0.013 ns of the 0.02 ns tolerance (run ``flow-correlation``).
- The VDD drop over the peak window is 1.56% against 1.6%, highest at the
  west edge at mid-height (run ``power-window``).
- The clk_core insertion delay is measured by the project's own check at
  the slow corner only. Sign-off gives the mean arrival at every corner.
- An AXI reset between a committed frame's acceptance and its processing
  start loads the cleared finger table for that frame (interface,
  Section 8.4).
- The north VDD taps and the south VSS taps share x positions, so a chip
  TopMetal2 strap over one tap must end before it reaches the opposite
  edge (integration notes, Section 3.2).
- On the final netlist, ``scan_out`` follows the last register of its
  chain, a data register without reset, so it is unknown after reset in
  func. The reset check therefore reads the RTL and the synthesized
  netlist.

4.2 Verification
----------------

The table gives what the verification of this release does not cover.

.. table:: Verification not covered

   ============================ ================================================================================ ============================
   Area                         Limitation                                                                       Run
   ============================ ================================================================================ ============================
   Equivalence against the RTL  Sign-off proves 17,412 of 18,385 registers' next states of the synthesized       signoff-clean
                                netlist equal to the RTL. The rest show no difference in 64 random runs of
                                20,000 cycles. The final netlist is proved equal to the synthesized one.
   Equivalence in test mode     Every equivalence check holds scan_en and test_mode at 0, so test mode and scan  signoff-clean
                                capture are not proved.
   Scan                         The release holds no test patterns, and stuck-at coverage has not been measured. signoff-clean
   MBIST                        MBIST is simulated on fault-free memory models, so a fail bit set by a real read signoff-clean
                                mismatch has not been seen. A mutant that holds a collar's fail output at 1 is
                                caught.
   Simulation timing            The scan shift and reset simulations have no timing.                             signoff-clean
   Power                        Activity comes from a run without cell delays, so glitch power is left out.      signoff-clean
                                Leakage is on record at the typical corner alone (0.048 mW).
   ============================ ================================================================================ ============================

4.3 Layout and views
--------------------

The layout and the views have the limitations below:

- DRC and LVS take the inside of the 15 SRAMs as black boxes (run
  ``signoff-clean``).
- The router's checker skips some LEF58_ENCLOSURE rules of the LEF, and
  nets with a non-default rule were held to the LEF's spacing rather than
  that rule's (sign-off's notes, run ``signoff-clean``). DRC of the filled
  GDS finds nothing.
- The extraction rules hold a nominal model only. Sign-off and the views'
  slow and fast SPEF take capacitance as 1.12 and 0.88 times nominal.
- The timing models cover func alone. They do not carry the path
  exceptions that name through or end points, so they can be tighter than
  the block. The slow model gives ``clk_core`` a ``minimum_period`` of
  6.340 ns, over the 6.25 ns period, and the models have not been
  compared with sign-off's timing.
- The Liberty views carry no leakage, and their area (4,427,535.492 um2)
  is not the abstract's (5,232,882 um2).
- The fast model takes the SRAMs' fast_1p32V_m55C libraries with the cells
  at fast_1p32V_m40C.
- Sign-off judges the final DEF and GDS and checks none of the other
  views, since none is listed for its rebuild check.
- The congestion map around the rake's tap selectors is the open router's,
  on the placement before the clock tree (run ``congestion-rake``).
