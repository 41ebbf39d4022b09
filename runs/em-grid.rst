.. ============================================================================
.. em-grid.rst : supply grid current density and the drop of each rail
.. ============================================================================

====================================
Supply grid current density and drop
====================================

1 Run
=====

Run ``em-grid`` is ``signoff run signoff/tenonel_smc.toml --only power,ir``
on the layout of release 1.0, rebuilt from commit ``e65a2af``, followed by
``make check-em`` on its IR solution (commit ``847d7db``). Sign-off's ``ir``
check writes the current of every supply segment, via and pin of its
solution but does not judge current density. The project's check scales
each current by 1.25, the margin at which the specification reads its
drop limit, and holds it to the technology LEF's DC current density: per
um of width for a wire and per cut for a via.

::

   PASS  power        5 of 5 items passed, 556 s
   PASS  ir           2 of 2 items passed, 939 s
   figures: power_mw=291.636

2 Current density
=================

Every one of the 1.6 million current rows of the two rails is matched to
a wire, via, cell pin or tap of the final DEF, and nothing is over its
limit. The table gives the worst place of each layer.

.. table:: Worst current density per layer at 1.25 times the window's power, run em-grid

   ============= ======== ================== ===== ====================================
   Layer         Worst    Place (um)         Net   Current and limit
   ============= ======== ================== ===== ====================================
   Metal1        86.3%    (1823.06, 759.78)  VDD   0.380 of 0.44 mA, 0.44 um rail
   Via1 to Via4  6.0%     (532.16, 283.50)   VDD   0.216 of 3.6 mA, 9 cuts
   Metal4        31.8%    (782.12, 1803.47)  VSS   2.81 of 8.84 mA, SRAM VSS! pin
   Metal5        70.7%    (233.63, 1886.07)  VDD   1.64 of 2.32 mA, 1.16 um jumper piece
   TopVia1       58.6%    (233.63, 1872.92)  VDD   1.64 of 2.8 mA, 2 cuts at a strap end
   TopMetal1     14.8%    (782.16, 1870.97)  VSS   22.1 of 150 mA, 10 um strap
   taps          27.6%    (819.60, 1888.10)  VSS   82.9 of 300 mA, 20 x 24 um pin
   ============= ======== ================== ===== ====================================

``make check-em-selftest`` narrows the VDD tap at (274.24, 1915.10) from
20 um to 1 um in a copy of the DEF (254%), doubles the current of the worst
Metal1 segment (172.7%) and moves one current row 1 um off the grid (row
not matched). The check fails on each.

3 Why VDD drops more than VSS
=============================

Both rails draw 243.0 mA from their taps, their via stacks to the rails
number 4,353 and 4,458, and every strap and tap is joined. The three taps
on one edge and two on the other are mirror images for the two rails. The
rails differ where the straps meet the ring. VSS is the inner ring, and its
straps join it on TopMetal1. VDD is the outer ring, so each VDD strap
reaches it through a Metal5 jumper under the inner ring: seven 1.16 um
pieces with 14 TopVia1 cuts at the strap end, about 0.74 ohm in series with
each strap end (0.43 ohm of Metal5, 0.29 ohm of cuts). With 1.8 to 9.2 mA
in a strap end, that joint puts 3.6 to 6.8 mV between the VDD ring and its
straps, which VSS does not have. The jumpers are also the most loaded part
of the grid after the Metal1 rails.

.. table:: Mean drop along the westmost strap of each rail, run em-grid

   ================= ============== ==============
   Place on strap    VDD (x = 132)  VSS (x = 82)
   ================= ============== ==============
   south end         14.7 mV        4.2 mV
   middle            17.9 mV        11.0 mV
   north end         10.5 mV        8.1 mV
   ================= ============== ==============

The rows along the south core edge drop 7.9 mV on VDD and 1.8 mV on VSS
on average. About 1 mV more comes from the VDD straps' pitch phase: the
westmost VDD strap lies 100 um from the core edge, the VSS strap 50 um.

4 Not covered
=============

- Currents are written without sign, and some connections of the solver
  are not written, so the rows cannot be balanced node by node. The tap
  totals balance (243.0 mA each).
- A via array is judged by its mean current per cut.
- Five rows that the solver routes through a cell's pin stub are held to
  the rail's 0.44 um width, because the stub carries only its own cell's
  current. Held to the stub's width they would read 101% to 125%, the worst
  at (1720.26, 1708.81) on VSS.
- The technology LEF gives no AC current limits, so signal and clock nets
  are not checked.
