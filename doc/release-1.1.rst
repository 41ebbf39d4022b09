.. ============================================================================
.. release-1.1.rst : Tenonel-SMC release 1.1 note
.. ============================================================================

=======================
Tenonel-SMC release 1.1
=======================

1 Release
=========

Release 1.1 delivers ``tenonel_smc``, the payload combiner and FEC decoder
of an IEEE 802.15.4z HRP UWB receiver, as a hard block in IHP SG13G2 at
160 MHz with 15 SRAM macros. It holds the block's hand-off views, its
documents and the sign-off configuration that judges it.

The release is the RTL of commit ``c487647`` and the flow of commit
``3d97640``, whose stages are those of commit ``f95ccce``. The block is
signed off. ``make signoff`` on a clean checkout of ``f95ccce`` gave
SIGNOFF PASS with 29 checks passed and the open-item list empty, and
renewed the sign-off record (run ``signoff-1.1c``). The release
run, ``signoff run --release`` on the same layout, gave SIGNOFF PASS
with 30 checks passed, the lock and the record included (run
``release-1.1``). Every project check of run ``signoff-1.1c`` passed and
failed on its planted fault, but the self-test of ``make check-em``
missed one of its three faults. Commit ``3d97640`` corrects that fault.
``make signoff`` in a clean checkout of ``3d97640`` then passed all 11
project checks, each failing on its planted fault, and gave SIGNOFF PASS
with 30 checks and the same figures (run ``signoff-1.1d``). Each figure in
this note names its run.

Release 1.0 (commit ``13ba155``) stays buildable: a checkout of that
commit and ``make signoff`` rebuild its layout and views.

2 Changes since release 1.0
===========================

Release 1.0 left three items open for a chip team: its timing models had
not been compared with the block's timing, the power grid's current
density was not checked, and MBIST had been simulated on fault-free
memories only. Release 1.1 closes them at their cause. The table lists
each change with its commit and the run that shows it.

.. table:: Changes since release 1.0

   ============================== ============ ===================================================================== ===============
   Change                         Commit       Effect                                                                Run
   ============================== ============ ===================================================================== ===============
   MBIST fault bench              4c71df7,     stuck-at, transition, address-alias and coupling faults planted in    mbist-faults
                                  b896aef      the SRAM models from the bench, MBIST started and read through the
                                               TAP, on the RTL and the final netlist; the RTL runs join the test
                                               command
   MBIST port-B pass              c487647      March C- runs a second time on the LLR banks, writing through port A  mbist-faults,
                                               and reading through port B; four port-B faults that release 1.0        signoff-1.1c
                                               missed are caught, 41 of 41 runs pass
   Timing models per mode and     bb1816c,     one model per mode (func, shift) and corner, each in a session of its models-1.1,
   corner                         959be64,     own from the extractor that sign-off runs, with the corner's leakage  signoff-1.1c
                                  f41ba1a      and the outline's area; ``make check-models`` holds each to flat
                                               timing
   Supply current density         847d7db      ``make check-em`` holds every VDD and VSS segment, via and tap of     em-grid,
                                               sign-off's IR solution at 1.25 times the window's power to the LEF's  signoff-1.1c
                                               DC limit
   Wide VDD strap joints          73ae3f9      each VDD strap end widens into a 28 um TopMetal1 pad over 19 Metal5   grid-joint,
                                               jumper pieces; VDD drop 1.56% to 1.40%                                signoff-1.1c
   ECO weak-driver step           458f081      drivers over 0.3 ns of slew on paths under 0.15 ns of slack take the  grid-joint
                                               next drive strength
   SRAM clocks early              e67b604      the clock tree aims every SRAM's clock pins 0.2 ns early; the         signoff-1.1c
                                               global-route stage resizes a clock-leaf driver over 0.15 ns of slew
   ============================== ============ ===================================================================== ===============

The slow model of release 1.0 gave ``clk_core`` a ``minimum_period`` of
6.340 ns because the views' slow SPEF was the router's own extraction,
which reads 4% more capacitance than sign-off's. The views now take the
extractor that sign-off runs, and the slow func model reads 6.1870 ns
against sign-off's 6.1867 ns (run ``signoff-1.1c``).

VDD dropped 1.56% against VSS's 0.96% on a grid drawn alike because each
VDD strap reached the outer ring through narrow Metal5 jumpers, while the
VSS straps join the inner ring on TopMetal1 (run ``em-grid``). The wide
joints bring VDD to 1.40% (run ``signoff-1.1c``).

3 Contents
==========

3.1 Views
---------

``make views`` writes the views from the final database into
``build/views``. The table lists them. *Tenonel-SMC integration notes*,
Section 9, says how each was made and what of them is not signed off.

.. table:: Views

   ============================ ======================================================================
   File                         Content
   ============================ ======================================================================
   tenonel_smc.v                netlist of the final database
   tenonel_smc.lef              LEF abstract, 2,709.12 x 1,931.58 um, 305 signal pins and 2 supply
                                pins
   tenonel_smc.gds              filled final layout, the GDS that sign-off read
   tenonel_smc.func.sdc         constraints of mode func after the clock tree
   tenonel_smc.shift.sdc        constraints of mode shift after the clock tree
   tenonel_smc.mbist.sdc        constraints of mode mbist after the clock tree
   tenonel_smc.typ.spef         parasitics of the final database, sign-off's extractor
   tenonel_smc.slow.spef        typical parasitics, capacitance scaled by 1.12
   tenonel_smc.fast.spef        typical parasitics, capacitance scaled by 0.88
   tenonel_smc.func.CORNER.lib  timing model of mode func at slow, typ and fast, with leakage and the
                                outline's area
   tenonel_smc.shift.CORNER.lib timing model of mode shift at slow, typ and fast, with leakage and the
                                outline's area
   work/                        the constraints that the timing models were written from
   ============================ ======================================================================

3.2 Documents and configuration
-------------------------------

The documents are those of release 1.0: the specification, the interface,
the plan review, the integration notes, this note, the flow tools and the
run records. The sign-off configuration in ``signoff/`` holds the same
limits, and its open-item list is empty.

4 Commits and runs
==================

The table gives the commits and runs that the release rests on.

.. table:: Commits and runs

   ================== ================== ================================================================
   Item               Commit or run      Note
   ================== ================== ================================================================
   RTL                commit c487647     the MBIST port-B pass on the RTL frozen at 84565f7
   Flow               commit 3d97640     the stages of f95ccce (every SRAM clocked early), with the
                                         current-density self-test corrected
   Layout and views   run signoff-1.1c   make signoff in a clean checkout of f95ccce
   Sign-off           run signoff-1.1c   signoff 1.6d, whole, SIGNOFF PASS, recorded at commit 97bb932
   Release run        run release-1.1    signoff run --release on the same layout at commit 3d97640,
                                         SIGNOFF PASS, 30 checks
   Own checks         run signoff-1.1d   make signoff in a clean checkout of 3d97640, 11 of 11 own
                                         checks, SIGNOFF PASS, 30 checks
   Test command       run ci-b15b5b8     make test on a clean clone of commit b15b5b8, passed in 1,547 s
   ================== ================== ================================================================

The table gives the headline figures of the release with the run that
measured each. *Tenonel-SMC integration notes*, Section 10, gives every
tapeout item.

.. table:: Figures

   ========================================== ================================================ ==============
   Figure                                     Value                                            Run
   ========================================== ================================================ ==============
   sign-off checks                            29 passed, none open                             signoff-1.1c
   setup slack, slow, func and mbist          +0.063 ns                                        signoff-1.1c
   hold slack, fast, every mode               +0.071 ns                                        signoff-1.1c
   die                                        2,709.12 x 1,931.58 um, 5.23 mm2, aspect 1.4025  signoff-1.1c
   placed instances                           107,174                                          signoff-1.1c
   clk_core insertion delay, slow             2.253 ns, skew 0.505 ns                          signoff-1.1c
   clock pin slew, typical                    111.42 ps                                        signoff-1.1c
   power, peak window, typical                304.66 mW                                        signoff-1.1c
   static IR drop, VDD / VSS, peak window     1.40% / 1.03%                                    signoff-1.1c
   DRC / LVS                                  0 / 0 faults                                     signoff-1.1c
   bench, gate-level runs                     17 of 17, 24 of 24                               signoff-1.1c
   coverage, lines / branches                 99.7% / 99.3%                                    signoff-1.1c
   mutants, all / control                     28 of 30 / 20 of 20                              signoff-1.1c
   throughput                                 4.0 chips per chain per cycle                    signoff-1.1c
   timing models against flat timing          0 of 302 ports over 10 ps in 6 scenes            signoff-1.1c
   slow func clk_core minimum_period          6.1870 ns, sign-off 6.1867 ns                    signoff-1.1c
   supply current density, worst              Metal1 80.4%, TopVia1 86.4%                      signoff-1.1c
   MBIST fault runs, RTL / final netlist      41 of 41 / 41 of 41                              signoff-1.1c
   ========================================== ================================================ ==============

5 Known limitations
===================

5.1 Limitations and weaknesses
------------------------------

Nothing is open at sign-off. The limitations and weaknesses below are
listed in the README, and none fails a target:

- The placed instance count is 107,174 against the planned 103,000, with
  ``FINGERS`` at its lower bound of 4.
- Two mutants survive the draw (run ``signoff-1.1c``). One loads the RS
  decoder's result buffer select while idle, and the other leaves the LLR
  reader's word count without a reset. ``make mutant-proof`` proves that
  neither changes an output of the unit that reads it (run
  ``mutant-proof``).
- The bench resets the core while the LLR reader is active (run
  ``bench-reset-read``). A word read in flight in the very cycle of the
  reset is not checked, since the bench sees only the ports.
- Power over the peak window rose from 291.64 mW (release 1.0) to
  304.66 mW, 11.6 mW of it in the clock tree (run ``power-1.1``). The ECO
  stage's clock-tree repair, which sized 764 clock buffers down in release
  1.0, left hold negative on each 1.1 layout and was taken back, and
  aiming every SRAM early made smaller leaves and 1,100 more clock
  buffers.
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
- The clk_axi scan chain (port 10 on this layout, port 11 in release
  1.0) has its scan ports timed against clk_core, because the constraints
  find a chain's clock with a fan-out query that none of the tools here
  provides. That budget is tighter than the specification's.

5.2 Verification
----------------

The table gives what the verification of this release does not cover.

.. table:: Verification not covered

   ============================ ================================================================================ ============================
   Area                         Limitation                                                                       Run
   ============================ ================================================================================ ============================
   Equivalence against the RTL  Sign-off proves 16,779 of 17,776 registers' next states of the synthesized       signoff-1.1c
                                netlist equal to the RTL. The other 997 compare points show no difference in 64
                                random runs of 20,000 cycles. The final netlist is proved equal to the
                                synthesized one (17,707 of 17,707 registers).
   Equivalence in test mode     Every equivalence check holds scan_en at 0, so scan capture is not proved.       signoff-1.1c
   Scan                         The release holds no test patterns, and stuck-at coverage has not been measured. signoff-1.1c
   MBIST                        Faults are planted in the bench's SRAM models, one at a time. The macros'        signoff-1.1c
                                own circuits are not modelled, and multiple faults are not run.
   Simulation timing            The scan shift, reset and MBIST fault simulations have no timing.                signoff-1.1c
   Power                        Activity comes from a run without cell delays, so glitch power is left out.      signoff-1.1c
   Current density              Only the supply grid is checked. The kit gives no AC current limits, so signal   signoff-1.1c
                                and clock nets are not checked.
   ============================ ================================================================================ ============================

5.3 Layout and views
--------------------

The layout and the views have the limitations below:

- DRC and LVS take the inside of the 15 SRAMs as black boxes (run
  ``signoff-1.1c``).
- The extraction rules hold a nominal model only. Sign-off and the views'
  slow and fast SPEF take capacitance as 1.12 and 0.88 times nominal.
- The timing models are compared with the block's flat timing in the
  router, and with sign-off's timer only through the slow
  ``minimum_period``. They leave out path exceptions with ``-through`` or
  ``-to``, so they can be tighter than the block. The mbist mode has no
  model.
- The input checks of a model take out the shielding of the port net for
  the constraints' driving cell. With another driving cell at the chip the
  correction is not exact.
- The IR solution passes some rail current through nodes in the cells'
  pin stubs. ``make check-em`` holds such a row to the width of the grid
  wire at its end, not of the stub.
- The fast model takes the SRAMs' fast_1p32V_m55C libraries with the cells
  at fast_1p32V_m40C.
- Sign-off judges the final DEF and GDS and checks none of the other
  views, since none is listed for its rebuild check.
