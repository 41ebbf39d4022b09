.. ============================================================================
.. eco-1.2.rst : metal-only ECO of release 1.2 on release 1.1's layout
.. ============================================================================

===============================================
Metal-only ECO of release 1.2 on release 1.1
===============================================

1 Run
=====

Run ``eco-1.2`` is ``make eco-gds eco-timing THREADS=8`` at commit
``d0fc126``, in the build folder of run ``signoff-1.2``. ``make`` first
rebuilt release 1.1's final database in place from the unchanged sources
and flow. Its final DEF is byte for byte that of run ``signoff-1.1c``
(MD5 ``f005eff758998f9982cfa8c0b4b060f1``), and a copy of commit
``3d97640`` built in another folder gives the same DEF.

2 Patch
=======

The patch finder simulates release 1.1's final netlist and the synthesis of
the changed RTL on 4,096 random vectors, with ``scan_en`` and
``test_mode`` at 0, and compares 56,853 compare points: register inputs,
clock-gate enables, SRAM inputs and outputs. Two differ, the enables of
``u_rake0.u_table_gate.u_cell`` and ``u_rake1.u_table_gate.u_cell``. The
new cones, cut at existing nets, are one AND gate each over the front's
``cfg_load`` and COMMIT_TAKEN. COMMIT_TAKEN's driver lies about 840 um from
both gates, so it takes a spare buffer beside it. The ``cfg_load`` nets
already run to the gates, so they take none.

.. code-block:: text

   compare: 56853 points, 2 changed
     changed clock gate u_rake0.u_table_gate.u_cell
     changed clock gate u_rake1.u_table_gate.u_cell
   patch: 3 spares, 3 new nets, 20 edits
     spare_6_2_9   sg13g2_buf_4  ( 1468.80,  635.04)  eco_u_regs_u_commit_commit_taken_buffered = u_regs.u_commit.commit_taken
     spare_4_4_13  sg13g2_and2_2 ( 1049.28, 1081.08)  eco_u_rake0_u_table_gate_u_cell_GATE = (u_front0.cfg_load & eco_..._buffered)
     spare_3_3_13  sg13g2_and2_2 (  822.72,  858.06)  eco_u_rake1_u_table_gate_u_cell_GATE = (eco_..._buffered & u_front1.cfg_load)
   proof: all 56853 compare points of the patched netlist match the new synthesis (4096 vectors)

The first version of the finder also buffered each ``cfg_load`` net, whose
driver lies 600 um from the new gate. Those buffers would have left the
nets' old Metal4 and Metal5 branches to the clock gates as dead ends, and
the routed ECO stopped with 21 wiring faults. A branch now takes a buffer
only where its new sinks lie far from the driver and from every pin that
the net already reaches.

3 Routing
=========

Each changed net is cut back to the wire that still serves it. The wire of
pins that left the net goes, and statements on Via3 and above always stay.
The new connections are routed as legs, from the kept wire or a pin to
the new pins, on Metal2 and Metal3, in a session from the DEF where every
other net is special wire. The legs are spliced into the edited DEF, and
the database is read back from it.

.. code-block:: text

   eco: 0 markers of the design rule check
   eco: 0 router markers, 0 wiring faults, 0 antenna violations
   compare_nets.py: 124196 nets in the base, 124199 in the ECO, 124190 identical, 9 differ (9 in the edit list)
   compare_nets.py: 0 lines differ outside the NETS section

Release 1.1's fill is kept, except 92 Metal2 and 93 Metal3 fill squares
within 0.45 um of new drawing (799.22 and 827.31 um2). Every 800 um window
around the change stays between 30% and 45% on both layers.

4 Timing
========

The flow times the ECO and release 1.1 alike, from its own extraction, in
every mode at the slow, typical and fast corners. The table gives the worst
slack of each.

.. table:: Worst slack by scene, flow timing (ns)

   =========== ================ ================ =============== ===============
   Scene       Setup, 1.1       Setup, 1.2       Hold, 1.1       Hold, 1.2
   =========== ================ ================ =============== ===============
   func slow   +0.091           +0.091           +0.162          +0.162
   func typ    +1.578           +1.578           +0.151          +0.151
   func fast   +2.009           +2.009           +0.068          +0.068
   shift slow  +4.370           +4.370           +0.269          +0.269
   shift typ   +4.533           +4.533           +0.151          +0.151
   shift fast  +4.622           +4.622           +0.068          +0.068
   mbist       as func          as func          as func         as func
   =========== ================ ================ =============== ===============

No scene moves by a picosecond, and there is no slew, capacitance or fanout
violation. The new paths end at the clock-gating checks of the two table
gates, with more than 3.8 ns of setup and 0.58 ns of hold to spare.

.. table:: Paths through the changed nets, func (ns)

   ================================================ ================ ===============
   Path                                             Setup, slow      Hold, fast
   ================================================ ================ ===============
   COMMIT_TAKEN to the rake 0 table gate            +3.842           +0.724
   COMMIT_TAKEN to the rake 1 table gate            +3.832           over +0.724
   ``u_front0.cfg_load`` to the rake 0 table gate   +4.216 (+4.443)  +0.581
   ``u_front1.cfg_load`` to the rake 1 table gate   +4.108 (+4.448)  +0.620
   ================================================ ================ ===============

Release 1.1's figure stands in brackets. Sign-off's timing of the ECO is
run ``signoff-1.2``.

5 What went unchecked
=====================

The routing session is not timing-driven, and the buffered COMMIT_TAKEN
net runs 1.1 mm with 25 Via2. The stricter copy of the kit's antenna deck
was not run on the ECO. The ECO's database is read back from the spliced
DEF, and its 2,501 ``dont_touch`` marks are carried in a side file.
