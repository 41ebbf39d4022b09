.. ============================================================================
.. power-1.1.rst : clock power of the 1.1 layouts against release 1.0
.. ============================================================================

==============================================
Power over the peak window, 1.0 against 1.1
==============================================

1 Run
=====

Run ``power-1.1`` compares the per-instance power that sign-off's ``power``
check wrote (power/instances.tsv and power/clocks.log, typical corner, func,
test=workload from 183,581.2 to 192,331.2 ns) for four layouts, with their
final DEFs, typical SPEFs and the typical Liberty. Small Python scripts
read these files, and no tool was run again.

Release 1.0 can be compared cell by cell. Run ``em-grid`` ran the
``power`` and ``ir`` checks on release 1.0's layout rebuilt byte for byte
(final DEF SHA-256 ``19b1b6acf0ba``, as run ``signoff-clean`` recorded).
Its figures equal those of ``signoff-clean``: 291.636 mW, clock 45.04,
sequential 194.50, combinational 34.64 and macros 17.46 mW. The build
folder still held that DEF and the logs of its flow stages.

Instances are grouped by sign-off's clock and register lists and by name.
A net's switching power is booked to its driver, so the clock nets (with
52.6 pF of register clock pins in every layout) count with the clock
buffers. Their switching, computed from SPEF and Liberty, is within 1% of
sign-off's in every run.

2 Result
========

The table gives the power of each group in the four runs.

.. table:: Power over the peak window by group (mW)

   ========================== ========= ============== ============= ==============
   Group                      em-grid   signoff-1.1b   signoff-1.1   signoff-1.1c
   ========================== ========= ============== ============= ==============
   clock buffers, internal    18.93     24.99          26.24         27.68
   clock nets, switching      26.05     27.08          27.88         28.93
   clock gates                0.06      0.07           0.07          0.07
   registers                  192.49    193.21         193.70        193.70
   MBIST registers            0.36      0.38           0.38          0.38
   spare registers            1.64      1.64           1.64          1.64
   SRAM macros                17.46     17.46          17.47         17.46
   repair and ECO buffers     7.99      8.45           8.49          8.63
   hold buffers               0.79      0.67           0.74          0.73
   other logic                25.85     25.42          25.40         25.41
   decap, fill, ties, spares  0.02      0.02           0.02          0.02
   total                      291.64    299.39         302.02        304.66
   ========================== ========= ============== ============= ==============

The next table counts the clock trees in the final DEFs and typical SPEFs.

.. table:: Clock trees of the four layouts

   ========================== ========= ============== ============= ==============
   Figure                     em-grid   signoff-1.1b   signoff-1.1   signoff-1.1c
   ========================== ========= ============== ============= ==============
   clock buffers              2,867     2,792          2,894         3,994
   buf_2 / buf_4              229/2,157 113/1,362      127/1,372     2,161/358
   buf_8 / buf_16             315/166   978/339        1,040/355     1,114/361
   resized by the ECO stage   776       0              0             0
   leaves                     2,281     2,315          2,298         3,159
   mean sinks per leaf        7.9       7.8            7.8           5.7
   clock wire (mm)            437.0     433.3          448.4         471.7
   clock wire (pF)            53.49     53.21          55.87         58.14
   buffer input pins (pF)     14.11     19.50          20.37         22.68
   ========================== ========= ============== ============= ==============

3 Cause
=======

The clock tree carries the rise. From run ``em-grid`` to ``signoff-1.1b``
power rose 7.75 mW, of which the clock buffers and their nets take 7.10 mW
(internal +6.06, switching +1.04). The two registers that the MBIST change
added draw 0.01 mW. Its other cells are not named by unit and sit in other
logic, which fell 0.43 mW. Registers rose 0.72 mW: those of u_rake0 by
0.82 mW, the others fell by 0.10 mW.

A clock buffer's internal power is almost fixed by its size, 10.1, 18.5,
37.0 and 72.5 fJ an edge for buf_2 to buf_16 in run ``em-grid``. In release
1.0 the ECO stage's first step, the router's own repair that evens out the
routed clock trees within the tree builder's skew bound, resized 776
clock buffers, 764 of them down (572 buf_8 to buf_4, 124 buf_16 to
buf_8), and was kept. In every 1.1 layout that step was taken back,
because it left hold below zero in the flow's timing (-0.007 ns in
``signoff-1.1b``, -0.004 ns in ``signoff-1.1``, -0.024 ns in
``signoff-1.1c``). No clock buffer of those layouts changed after the
clock-tree stage. Priced at run ``em-grid``'s energy per edge and pin
capacitance, release 1.0's tree with the clock-tree stage's sizes would
draw about 5.2 mW more, 50.3 mW. The other 1.9 mW of the rise comes from
the tree builder's own sizes on the new placement (339 buf_16 and 978 buf_8
against 290 and 762 in release 1.0).

From ``signoff-1.1b`` to ``signoff-1.1`` power rose 2.63 mW: clock 2.05 mW,
registers 0.49 mW. The wide joints change the floorplan, so placement and
tree differ from there on. The tree has 62 more buf_8 and 16 more buf_16,
and 15 mm (2.7 pF) more clock wire. The four cells of the weak-driver step
draw 0.02 mW together.

From ``signoff-1.1`` to ``signoff-1.1c`` power rose 2.65 mW: clock
2.49 mW, repair buffers 0.14 mW. The two layouts are the same database up
to the clock-tree stage. With the clock pins of every SRAM (23) aimed early
instead of the 8 port-B pins of the LLR banks, the tree builder made leaves of 5.7
sinks instead of 7.8, and 2,145 of its 3,159 leaves are buf_2. It added
1,100 buffers and 23 mm of clock wire (branches +41 mm, leaves -17 mm). The
leaf resizing at global route resized nothing. No flow change was made
in this run.

4 Not checked
=============

- The 50.3 mW of release 1.0's tree at the clock-tree stage's sizes is an
  estimate from the median energy per edge of each size. Slews were not
  recomputed, and sign-off was not run on that tree.
- A register's clock-pin power is part of its internal power in sign-off's
  output and cannot be split from it. The register rises (0.82 mW in
  u_rake0, 0.49 mW at the wide joints) were not traced to nets.
- Names do not set apart the MBIST change's gates from other logic, nor
  the ECO stage's buffers from earlier repairs. The build folder holding
  release 1.0's DEF is replaced by the next flow run in the working tree.
