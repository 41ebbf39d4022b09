.. ============================================================================
.. signoff-1.1c.rst : sign-off of the layout with every SRAM clocked early
.. ============================================================================

===================================================
Sign-off of the layout with every SRAM clocked early
===================================================

1 Run
=====

Run ``signoff-1.1c`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``f95ccce``, with ``THREADS=8`` and ``SIGNOFF_JOBS=6``.
Commit ``f95ccce`` holds the flow of ``e67b604`` and an empty open-item
list. The checkout reused a build folder whose stages had been stamped
from the same files, so no flow stage was redone; the stamps hash the
content of every input. The run wrote its figures to runs/signoff.csv.

2 Change
========

Run ``signoff-1.1`` failed on two items, and both had one cause. The
global-route repair moves registers after the tree is built, and the tree
had aimed only port B of the LLR banks ahead of the registers:

- LLR bank 6's port A was clocked 0.09 ns after its capture register and
  missed setup by 0.004 ns;
- three read registers of LLR bank 7 were moved 280 um from their leaf
  buffer, and 11 clock pins read 180 ps at the typical corner.

Commit ``e67b604`` changes two stages:

- the clock-tree stage aims every SRAM's clock pins 0.2 ns early, both
  LLR ports included;
- the global-route stage resizes the driver of any clock pin that reads
  over 0.15 ns at the slow corner on the global routes. On this layout no
  pin was over, and no driver was resized.

The flow's ECO then read setup +0.091 ns and hold +0.068 ns, with no
router violations.

Three other tries were built first and are not kept:

- Resizing clock leaves in the ECO stage on the routed layout. With the
  other cells locked, one buffer was legalized 1,107 um away. With the
  near neighbours free, 35 router violations were left, and setup was
  -0.063 ns.
- Giving the largest clock buffer to every leaf that clocks only macros,
  after the global-route repair. This loaded the parent buffers and
  clocked a survivor bank and an LLR bank 0.23 to 0.26 ns late (ECO setup
  -0.031 ns).
- Aiming both LLR ports early and no other SRAM. A survivor bank then came
  out 0.23 ns after its capture registers (ECO setup -0.013 ns).

3 Results
=========

The sign-off run gave SIGNOFF PASS with 29 checks passed and the
open-item list empty. Its figures are:

- setup slack +0.063284 ns at the slow corner, on a survivor bank's read
  path;
- hold slack +0.070932 ns;
- the worst clock pin slew 111.42 ps at the typical corner (limit 150);
- power over the peak window 304.66 mW;
- drop VDD 1.3974% (16.8 mV) and VSS 1.0297% (12.4 mV);
- DRC 0 markers with 862 rules, and LVS clean.

Own checks of ``make signoff`` (10 passed, 1 failed):

- check-final, 14 of 14;
- check-clock: clk_core insertion 2.253 ns, skew 0.505 ns, clk_axi gap
  -0.003 ns, macro clock pins -0.097 to 0.238 ns ahead of the mean
  register arrival;
- check-cells: decap 9.04%; spares 1.18%, with the farthest cell 165.5 um
  from a spare;
- check-density: Metal1 48.1% with fill;
- check-views, 36 of 36;
- scan-shift, 20 of 20;
- reset-check, 14 of 14;
- mbist-faults, 41 of 41 on the final netlist in 171 s;
- check-models, 12 of 12. The slow func minimum period is 6.1870 ns
  against sign-off's 6.1867 ns.

Each of these passed, and each failed on its planted fault.

check-em passed: the worst Metal1 rail is at 80.4%, TopVia1 at 86.4%, and
nothing is over. Its self-test caught the narrowed tap and the doubled
current. It did not catch the third planted fault: the rail segment with
the highest current, moved 1 um north in the current file, still matched
a wire of the net on this layout. The self-test therefore fails, and
``make signoff`` ends with 10 passed and 1 failed.

The fault now moves the segment 5 mm north, beyond the die. ``make
check-em-selftest`` was rerun on the same layout and reports "every
planted fault was found": the tap, the current and the unmatched row.

The run's summary:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  placement    3 of 3 items passed, 83 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  crossings    11 of 11 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 840 s
   PASS  electrical   28 of 28 items passed, 840 s
   PASS  corners      15 of 15 items passed, 843 s
   PASS  slack        63 of 63 items passed, 844 s
   PASS  bench        17 of 17 items passed, 903 s
   PASS  lvs          12 of 12 items passed, 1459 s
   PASS  macros       15 of 15 items passed, 1591 s
   PASS  power        5 of 5 items passed, 1807 s
   PASS  coverage     3 of 3 items passed, 1814 s
   PASS  exceptions   3 of 3 items passed, 1907 s
   PASS  clocks       33 of 33 items passed, 1908 s
   PASS  constrained  26 of 26 items passed, 1908 s
   PASS  sdc          31 of 31 items passed, 1909 s
   PASS  ir           2 of 2 items passed, 2219 s
   PASS  rtl          7 of 7 items passed, 2541 s
   PASS  routing      6 of 6 items passed, 2602 s
   PASS  gatesim      24 of 24 items passed, 2666 s
   PASS  mutants      2 of 2 items passed, 3739 s
   PASS  drc          3 of 3 items passed, 4833 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tenonel_smc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
