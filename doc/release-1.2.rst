.. ============================================================================
.. release-1.2.rst : Tenonel-SMC release 1.2 note
.. ============================================================================

=======================
Tenonel-SMC release 1.2
=======================

1 Release
=========

Release 1.2 delivers ``tenonel_smc`` with one function change, made as a
metal-only ECO on the layout of release 1.1, whose base masks stand as
bought. A frame that has taken a commit keeps the finger table of the frame
before it when an AXI reset clears the shadow before the frame's table
copy. Release 1.1 decoded such a frame with zero weights and gave bytes
of undefined value.

The release is built by commit ``d0fc126``. Its layout is the final database of
release 1.1, which ``make`` rebuilds in place from the unchanged sources
and flow of commit ``3d97640`` (RTL ``c487647``), with three spare cells
wired in the Via1, Metal2, Via2 and Metal3 masks. ``make signoff`` in a
clean checkout gave SIGNOFF PASS with 31 checks, ``[frozen]`` and the
four planted mutants of the change included (run ``signoff-1.2``), and ``signoff run
--release`` on that layout gave SIGNOFF PASS with 32 checks, lock, record, ``[frozen]`` and the planted mutants included (run ``release-1.2``). Each
figure in this note names its run.

Release 1.1 stays buildable, unchanged, from commit ``3d97640``, and the
present checkout rebuilds its final database with equal stage stamps: the
final DEF of a rebuild is byte for byte that of run ``signoff-1.1c``.

2 The change
============

2.1 Function
------------

A COMMIT applies the shadow to the first frame accepted after it. The
frame copies its configuration fields at acceptance and its finger table at
its processing start, 16 valid beats later. An AXI reset clears the shadow
and the commit state together. In release 1.1 a reset between those two
points let the frame copy the cleared table. In release 1.2 each rake
copies the table only while COMMIT_TAKEN still holds the frame's commit,
so the frame keeps the table of the frame before it, or the reset table
after a core reset. Its configuration fields, copied before the reset and
counting its beats, stay. The commit is lost, and COMMIT_TAKEN reads 0
after the reset (*Tenonel-SMC interface*, Section 8.4; *Tenonel-SMC
specification*, Sections 9.1 and 10.2). A frame whose copy edge has passed
when the reset arrives has its own table, and core resets and CANCEL act as
before.

The change is ``eco/rtl.patch``: the enable of each rake's table clock gate
becomes ``cfg_load & commit_taken``, with COMMIT_TAKEN brought out of the
register block. It adds no register. The bench case that drove it is
``eco/bench.patch``, which extends the run ``test=resets``. It fails on
release 1.1's RTL at frame 5 and passes on release 1.2's RTL (run
``bench-axi-reset``) and on both of its netlists in sign-off's gate-level
runs (run ``signoff-1.2``). Four mutants of the new enable, in
``eco/faults/``, are planted faults of the sign-off configuration, and the
bench catches each.

2.2 Patch
---------

The patch finder compares the synthesis of the changed RTL with release
1.1's final netlist at 56,853 compare points and finds two changed: the
enables of ``u_rake0.u_table_gate.u_cell`` and
``u_rake1.u_table_gate.u_cell``. It maps the new logic onto three spare
cells, listed in the table with their cell origins.

.. table:: Spare cells taken

   ============== ============== ===================== ==============================================
   Spare          Cell           Place (um)            Function
   ============== ============== ===================== ==============================================
   spare_6_2_9    sg13g2_buf_4   (1,468.80, 635.04)    COMMIT_TAKEN, buffered for the long new net
   spare_4_4_13   sg13g2_and2_2  (1,049.28, 1,081.08)  table enable of rake 0: cfg_load of front 0
                                                       and the buffered COMMIT_TAKEN
   spare_3_3_13   sg13g2_and2_2  (822.72, 858.06)      table enable of rake 1: cfg_load of front 1
                                                       and the buffered COMMIT_TAKEN
   ============== ============== ===================== ==============================================

No cell is added, removed, moved or resized. The three spares leave their
tie cells, and 1,341 of the 1,344 spares remain free (1.17% of the logic
instances, every cell within 165.5 um of a group with free spares).

2.3 Routing and masks
---------------------

Nine nets change their wiring: the three new nets, the two ``cfg_load``
nets and COMMIT_TAKEN, which gain or lose a pin, and the three tie nets
that lose the spares' inputs. Each changed net keeps the wire that still
serves it, and the new connections are routed on Metal2 and Metal3 in a
session where every other net is held as special wire. The table gives
each net's signal wire on the changed layers.

.. table:: Rerouted nets, wire on Metal2 and Metal3 (um)

   =========================================== ================ ================ ====================
   Net                                         Release 1.1      Release 1.2      Above Metal3
   =========================================== ================ ================ ====================
   eco_u_regs_u_commit_commit_taken_buffered   none             455.8 / 664.3    none
   eco_u_rake0_u_table_gate_u_cell_GATE        none             21.5 / 39.8      none
   eco_u_rake1_u_table_gate_u_cell_GATE        none             68.2 / 92.4      none
   u_front0.cfg_load                           16.6 / 351.3     36.6 / 390.9     unchanged
   u_front1.cfg_load                           17.8 / 26.3      87.5 / 118.7     unchanged
   u_regs.u_commit.commit_taken                13.1 / 22.8      43.4 / 25.2      unchanged
   spare_3_3_low195                            6.4 / 19.2       none             none
   spare_4_4_low258                            3.0 / 18.7       none             none
   spare_6_2_low353                            10.8 / 35.5      10.8 / 31.2      none
   =========================================== ================ ================ ====================

Every other net, 124,190 of them, has release 1.1's wiring line for line,
and the DEF differs nowhere outside its nets. Release 1.1's fill stays, but
92 Metal2 and 93 Metal3 fill squares within 0.45 um of new wire are taken
out. No refill is needed: the 800 um windows around the change stay between
30% and 45%.

The masks that change are Via1, Metal2, Via2 and Metal3. Metal1 and every
layer from Via3 to TopMetal2, the base layers included, are unchanged.
``make eco-masks`` compares the GDS of both releases on all 41 layers and
finds those four alone changed, and Metal1's seven differing via pads
within cell pins leave its mask the same (run ``signoff-1.2``).

2.4 Timing
----------

Setup and hold are not negative in any mode or corner, and no sign-off
figure moves by more than 2 fs from release 1.1's (run ``signoff-1.2``
against ``signoff-1.1c``). The table gives them.

.. table:: Worst slack at sign-off, releases 1.1 and 1.2 (ns)

   ============ ============= ============= ============= =============
   Mode         Setup, slow   Setup, fast   Hold, slow    Hold, fast
   ============ ============= ============= ============= =============
   func, mbist  +0.063284     +2.096416     +0.163937     +0.070932
   shift        +4.370508     +4.632501     +0.268227     +0.078305
   ============ ============= ============= ============= =============

Release 1.1's figures are the same but func's fast setup, +2.096418 ns.
The new paths end at the clock-gating checks of the two table gates, with
more than 3.8 ns of setup and 0.58 ns of hold to spare in the flow's timing
(run ``eco-1.2``).

3 Contents
==========

``make eco-views`` writes the views of the ECO layout into
``build/metal_eco/views``, as ``make views`` writes release 1.1's, with the
files and contents that the release 1.1 note lists. The port budgets of
the ECO's constraints count from a functional register's clock pin,
``u_comb.g_bank[7].u_bank.a_dout[13]$_DFF_PP0_/CLK`` for ``clk_core``,
where release 1.1's took a spare flip-flop's, since a later ECO may use that
spare. ``make check-views`` and ``make check-models`` pass on these views (run
``signoff-1.2``): 0 of 302 ports over 10 ps in six scenes, and a slow
func minimum period of 6.1870 ns against sign-off's 6.1867 ns.

4 Commits and runs
==================

The table gives the commits and runs that the release rests on.

.. table:: Commits and runs

   ================== ======================= ===========================================================
   Item               Commit or run           Note
   ================== ======================= ===========================================================
   Base layout        commit 3d97640          release 1.1's RTL (c487647) and flow, rebuilt in place
   RTL change         eco/rtl.patch           applied by make to a copy of the sources
   Bench case         run bench-axi-reset     fails on release 1.1's RTL, passes on release 1.2's
   ECO stage          run eco-1.2             3 spares, 9 nets rerouted, flow timing of every scene
                                              equal to release 1.1's
   Sign-off           run signoff-1.2         make signoff --record in a clean checkout of d0fc126,
                                              SIGNOFF PASS, 31 checks
   Release run        run release-1.2         signoff run --release on the same layout,
                                              SIGNOFF PASS, 32 checks
   Test command       runs ci-d0fc126,        make test on clean clones of commits d0fc126 and d2a9cdb,
                      ci-d2a9cdb              passed in 1,412 s and 1,470 s
   ================== ======================= ===========================================================


5 Known limitations
===================

Nothing is open at sign-off. Every limitation of release 1.1 that its
note lists stands, but the AXI reset's cleared finger table, which this
release mends. The ECO adds these:

- A committed frame that meets an AXI reset before its table copy keeps
  the configuration fields that it copied at acceptance. They set how the
  front counts its beats, so only the table falls back to the frame before
  it.
- Frames 0, 2 and 9 of the new bench case expect the reset table, which
  release 1.1 also gives, so only frames 5 to 7 tell the releases apart.
  Where the reset meets the copy edge (frames 3 and 8) the outcome rests
  on event order in simulation and on the reset's removal timing in the
  layout.
- The self-test of ``make eco-patch-equiv``, which must find release 1.1's
  netlist different from the changed RTL, ends undecided and stays a
  listed miss. The patch finder's signatures and sign-off's ``equiv`` and
  ``rtl`` checks stand for it.
- The ECO's routing session is not timing-driven, and the buffered
  COMMIT_TAKEN net runs 1.1 mm with 25 Via2. No antenna diode could be
  added; the router's check and sign-off's ``antenna`` find no violation,
  and the stricter copy of the kit's antenna deck was not run.
- Sign-off's ``[frozen]`` table holds the layers from Via3 to TopMetal2.
  It counts a new Via1's bottom pad on Metal1, which lies inside the cell
  pin, so the Metal1 mask is held by ``make eco-masks`` instead.
- CI runs the new bench case and release 1.1's flow through routing. The
  ECO stage and the whole sign-off are left to ``make signoff``.

