<!-- ======================================================================== -->
<!-- README.md : Tenonel-SMC, what it is, how to build it, where it stands    -->
<!-- ======================================================================== -->

# Tenonel-SMC

Tenonel-SMC is the payload combiner and FEC decoder of an IEEE 802.15.4z HRP
UWB secure-ranging receiver. It despreads two receive chains of soft chips in
a rake per chain, scales each chain's soft metrics by its own noise floor,
combines chains and up to eight repeats in a circular LLR buffer, and decodes
with a Viterbi decoder (K=3 and K=7) and an RS(63,55) decoder. It is one flat
block, `tenonel_smc`, in IHP SG13G2 at 160 MHz, with 15 SRAM macros.

![Routed and filled design of release 1.1, run signoff-1.1c](doc/layout_final.png)

![The nets that release 1.2 reroutes, over the cell outlines, layout of run signoff-1.2](doc/layout_eco.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
findings of the plan reviews in [doc/design_review.rst](doc/design_review.rst).
The chip team's data (abstract, supplies, clocks, budgets, test, power,
views and the tapeout checklist) is in
[doc/integration.rst](doc/integration.rst).

## Release 1.2

Release 1.2 is the signed-off release, built by commit `d0fc126`. It
changes one function as a metal-only ECO on the layout of release 1.1, whose base masks
stand as bought. A frame that has taken a commit now keeps the finger table
of the frame before it when an AXI reset clears the shadow before the
frame's table copy; release 1.1 decoded such a frame with zero weights
(interface, Section 8.4). The RTL, bench and constraints changes are patches in
[eco/](eco/), which `make` applies to a copy of the sources under
`build/metal_eco/src`. The RTL, constraints and flow of release 1.1 stay as
they are, so `make` rebuilds its final database with equal stage stamps,
and the ECO is a scripted stage on that database. Its note is
[doc/release-1.2.rst](doc/release-1.2.rst).

`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of `d0fc126`, on
a build folder made by `make` from the same files, gave SIGNOFF PASS with
the ECO's configuration: 31 checks, `[frozen]` and the four planted
mutants of the change included (run `signoff-1.2`). Its own checks passed
and failed on their planted faults, but the patch check, which stopped on
a missing output folder; commit `8fa7d81` makes the folder, and the check
and its self-test then passed alone. `signoff run --release` on that
layout gave SIGNOFF PASS with 32 checks, lock, record, `[frozen]` and the
planted mutants included (run `release-1.2`). Later commits add the run
records and documents.

What changed since release 1.1:

- Each rake copies its finger table only while COMMIT_TAKEN holds the
  frame's commit (`eco/rtl.patch`). The bench's `test=resets` run drives
  AXI resets that reach the commit state before, in the cycle of and after
  the copy, with and without core resets, and fails on release 1.1's RTL
  (run `bench-axi-reset`).
- The patch finder compares the synthesis of the changed RTL with release
  1.1's final netlist at 56,853 compare points, finds the two clock-gate
  enables changed and maps them onto three spare cells (a `buf_4` and two
  `and2_2`).
- The ECO stage routes the new connections on Metal2 and Metal3 with every
  other net held. Nine nets are rerouted, no cell is added, removed, moved
  or resized, and only the Via1, Metal2, Via2 and Metal3 masks change.
- The spare check counts only spares whose inputs are still tied, and the
  ECO's constraints take a functional register's clock pin as the port
  budgets' reference where a spare's was taken.

Release 1.1 is the RTL of commit `c487647` and the flow of commit
`3d97640`, signed off by runs `signoff-1.1c`, `signoff-1.1d` and
`release-1.1`, with its note in [doc/release-1.1.rst](doc/release-1.1.rst).
Release 1.0 is commit `13ba155` (runs `signoff-clean` and `release-1.0`,
[doc/release-1.0.rst](doc/release-1.0.rst)). A checkout of either commit
and `make signoff` rebuild it.

## Targets and results

The table gives each target of the requirements against the figure measured
on the final layout, with the run that measured it. Runs are recorded in
[runs/](runs/). Every figure comes from the layout of release 1.2, release
1.1's final database with the metal ECO, at commit `d0fc126` (run
`signoff-1.2`), unless its run says otherwise. The placed setup and
placement overflow figures come from run `acs-gap`, on the RTL of commit
`84565f7`, before the MBIST change.

| Target | Required | Measured | Run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `[frozen]` and the planted mutants, open-item list empty | `signoff-1.2` |
| Own checks of `make signoff` | all pass, each seen to fail | 13 of 14 in the run, each planted fault found; the patch check stopped on a missing folder and passed alone after commit `8fa7d81` | `signoff-1.2` |
| Release run (`--release`) | SIGNOFF PASS | SIGNOFF PASS with 32 checks, lock, record and `[frozen]` included | `release-1.2` |
| Metal-only ECO | no cell added, removed, moved or resized; ports, placement, base layers, pins, outline and clock tree kept | 0 / 0 / 0 / 0 cells, 9 nets rerouted, `[frozen]` 15 of 15 | `signoff-1.2` |
| Masks changed by the ECO | the fewest; Metal5 and TopMetal1 kept | Via1, Metal2, Via2 and Metal3 (`make eco-masks`); every other layer of 41 unchanged | `signoff-1.2` |
| AXI reset against a committed frame's table copy | the frame keeps the table before it | new case fails on release 1.1's RTL, passes on release 1.2's RTL and both netlists | `bench-axi-reset`, `signoff-1.2` |
| Clocks | clk_core 160 MHz; clk_axi 80 MHz divided, synchronous; tck 20 MHz, asynchronous | timed at 6.25, 12.5 and 50 ns; clk_core and clk_axi related, tck through synchronizers (crossings 11 of 11) | `signoff-1.2` |
| Modes | func, shift, mbist at slow, typical and fast | 3 modes at 3 corners, slack 63 of 63 items | `signoff-1.2` |
| Setup / hold, func and mbist | not negative, 5% OCV, 190 / 50 ps uncertainty | +0.063 ns slow / +0.071 ns fast | `signoff-1.2` |
| Setup / hold, shift | not negative | +4.371 ns slow / +0.078 ns fast | `signoff-1.2` |
| Port budgets, chips / keystream | 2.2 / 2.5 ns in | held at 3 corners in func and mbist (sdc 31 of 31) | `signoff-1.2` |
| Port budgets, bytes / AXI | 3.1 ns / 5.6 ns each way | held at 3 corners in func and mbist | `signoff-1.2` |
| Port budgets, JTAG / trst_n / scan | 50% in and 20% out of TCK / 40% / 40% | held at 3 corners in every mode | `signoff-1.2` |
| Sustained chips per chain per cycle | at least 4.0 | 4.0 | `signoff-1.2` |
| Noise-floor loop | at most 20 cycles to the updated scale | assertion held in all 12 bench runs | `signoff-1.2` |
| Bench runs, RTL / gate level | all pass | 17 of 17 items (12 runs) / 24 of 24, on release 1.2's RTL and netlists | `signoff-1.2` |
| Coverage of lines and branches | at least 90% | 99.7% lines, 99.3% branches | `signoff-1.2` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20; the survivor proved to change no output of its unit | `signoff-1.2`, `mutant-proof` |
| Equivalence | final netlist against RTL | final against the changed RTL's synthesis 17,707 of 17,707 registers proved; against the RTL 16,782 of 17,776 proved, the other 994 compare points 0 differences in 64 random runs | `signoff-1.2` |
| Placed instances | about 103,000 | 107,174 (`FINGERS` = 4, its lower bound); the ECO adds none | `signoff-1.1c`, `signoff-1.2` |
| Outline | fixed at RTL freeze, under 7 mm2 | 2,709.12 x 1,931.58 um = 5,232,882 um2 (bound 5,232,000 to 5,233,000) | `signoff-1.2` |
| Aspect / starting utilization | 1.4 / 62% | 1.4025 / 62.5% | `signoff-1.2` |
| Placed setup WNS, slow | above -0.31 ns | -0.279 ns | `acs-gap` |
| Global-route overflow, placement / clock tree | 0 / 0 | 0 / 0 | `acs-gap`, `signoff-1.1c` |
| Congestion around the rake's tap selectors | read the map | no gcell over capacity; 99th percentile 87.5% in each selector area, 91.2% over the die ([map](doc/congestion_placed.png)) | `congestion-rake` |
| Pin edges | chips and keystream west, bytes east, AXI and test south | as required (`make check-final`, `make check-views`) | `signoff-1.2` |
| Layers | Metal1 to TopMetal1, TopMetal2 the chip's | routing up to TopMetal1, 0 wire and 0 fill on TopMetal2 | `signoff-1.2` |
| Supply taps | five per rail on the north and south edges | VDD 3 north and 2 south, VSS 2 north and 3 south, on TopMetal1 | `signoff-1.2` |
| clk_core insertion delay | at most 3.0 ns | 2.253 ns at the slow corner (skew 0.505 ns); clk_axi balance -0.003 ns against 0.10; clock pin slew 111.42 ps against 150 | `signoff-1.2` |
| Static IR drop at the peak window | at most 2% at 1.25 times its power (1.6%) | VDD 1.40%, VSS 1.03% at 304.66 mW | `signoff-1.2` |
| Antenna | no violations | 0 nets | `signoff-1.2` |
| DRC / LVS on the filled final GDS | clean, no waiver | 0 markers (862 rules) / 0 faults | `signoff-1.2` |
| Density fill | every block layer within its rules | Metal1 to Metal5 38.2% to 48.1%, TopMetal1 43.6%, windows within 25 to 75%; fill 0 narrow, 0 close (`make check-density`) | `signoff-1.2` |
| Decap | at least 8% of rows, no empty 100 um square | 9.04%, every one of 33,668 windows holds decap | `signoff-1.2` |
| Spare cells | 1% of instances, each cell within 200 um of a group | 1,341 of 1,344 free after the ECO, 1.17% in 96 groups, farthest cell 165.5 um | `signoff-1.2` |
| Scan chains and shift | one domain a chain, every chain shifts | 20 chains (19 of 897 or 898, 1 of 607), 20 of 20 shift on the final netlist | `signoff-1.2` |
| Four-state reset check | no control output unknown after reset | 14 of 14 on the RTL and on the synthesized netlist | `signoff-1.2` |
| Flow against sign-off, worst 100 endpoints | within 0.02 ns, or the ECO aimed by the gap | gap up to +0.087 ns in the ACS array; ECO aims at 0.10 ns | `flow-correlation` |
| Timing models against flat timing | 0 ports over 10 ps; slow min period at most 6.25 ns and within 10 ps of sign-off's | 0 of 302 ports over 10 ps in each of 6 scenes; 6.1870 ns against 6.1867 ns | `signoff-1.2` |
| Supply grid current density | every segment, via and tap at most 100% of the LEF's limit at 1.25 times the window's power | worst Metal1 rail 80.4%, TopVia1 86.4%, nothing over | `signoff-1.2` |
| MBIST against planted faults | every planted fault of a class the test detects is caught | 41 of 41 on the RTL and the final netlist; release 1.0 caught 36 of 40 | `signoff-1.2`, `mbist-faults` |

## What is closed and what is open

RTL was frozen at commit `d9f3c71`, with the outline fixed at 2,709.12 x
1,931.58 um (5.23 mm2), and again at commit `84565f7` after the setup miss
of run `signoff-third` at the Viterbi decoder's ACS compare. The MBIST
port-B pass (commit `c487647`) followed for the four fault runs behind
port B that failed (run `mbist-faults`), and release 1.1 taped out with it.
The one change since is release 1.2's table-copy enable, made by metal
alone for the failing case of run `bench-axi-reset`. The outline stays as
frozen, and the specification's limits bound the die area to it.

Closed: every target of the table above, by sign-off where it measures the
target and by the project's own checks elsewhere. Density is measured by
the project's check of the final GDS (`make check-density`), because the
kit's density deck also holds TopMetal2, the chip grid's layer, to its
global minimum; the block leaves TopMetal2 empty and its density is the
chip's.

Nothing is open at sign-off. The weaknesses below miss no target:

- The placed instance count is 107,174 against the planned 103,000, with
  `FINGERS` at its lower bound of 4, so the specification's size section
  gives the corrected figure.
- Sign-off's setup margin is +0.063 ns, on a survivor bank's read path,
  where the flow's ECO stage read +0.091 ns (runs `signoff-1.1c` and
  `signoff-1.2`). On the
  release 1.0 layout the flow's extraction read up to 0.087 ns more slack
  than sign-off's in the ACS array, so the ECO stage aims at 0.10 ns
  ([runs/flow-correlation.rst](runs/flow-correlation.rst)).
- Power over the peak window rose from 291.64 mW (release 1.0) to
  304.66 mW, 11.6 mW of it in the clock tree. The ECO stage's clock-tree
  repair, which sized 764 clock buffers down in release 1.0, left hold
  negative on each 1.1 layout and was taken back, and aiming every SRAM
  early made smaller leaves and 1,100 more clock buffers
  ([runs/power-1.1.rst](runs/power-1.1.rst)).
- The surviving mutant of release 1.2's draw (the RS decoder's
  result-buffer select loaded while idle) and the second one of release
  1.1's (the LLR reader's word count without a reset) are proved by `make
  mutant-proof` to change no output of the unit that reads them, from a
  one-cycle reset
  ([runs/mutant-proof.rst](runs/mutant-proof.rst)). The bench resets the
  core while the LLR reader is active; a word read in flight in the very
  cycle of the reset is not checked, since the bench sees only the ports.
- On the final netlist `scan_out` follows the last register of its chain,
  a data register without reset, so it is unknown after reset in func; the
  reset check reads the RTL and the synthesized netlist.
- The north VDD taps and the south VSS taps share x positions, so a chip
  TopMetal2 strap over a tap must end before the opposite edge
  ([doc/integration.rst](doc/integration.rst), Section 3.2).
- A committed frame that meets an AXI reset before its table copy keeps
  the configuration fields that it copied at acceptance, with the table
  of the frame before it. Its fields set how the front counts its beats,
  so they cannot fall back to the frame before it, and only the table is
  kept (specification, Section 9.1).
- In the bench, frames 0, 2 and 9 of the new case expect the reset table,
  which release 1.1 also gives, so only frames 5 to 7 tell the releases
  apart. Frames 3 and 8, where the AXI reset meets the copy edge, are
  settled by event order in a simulation without delays; on the layout
  they rest on the reset's removal timing at the table registers
  ([runs/bench-axi-reset.rst](runs/bench-axi-reset.rst)).
- `make eco-patch-equiv` proves the patched netlist equal to the changed
  RTL, but its self-test against release 1.1's netlist, which must come
  out different, ends undecided (exit 2) and stays a listed miss. The
  patch finder's signature comparison, which does find that difference,
  and sign-off's `equiv` and `rtl` checks stand for it.
- The ECO's routing session is not timing-driven. The buffered
  COMMIT_TAKEN net runs 1.1 mm on Metal2 and Metal3 with 25 Via2. The new
  legs could take no antenna diode, and their antenna margin was not
  measured against the stricter copy of the kit's antenna deck; the
  router's check and sign-off's `antenna` find no violation.
- Sign-off's `[frozen]` table holds the layers from Via3 to TopMetal2. It
  counts a new Via1's bottom pad on Metal1 although the pad lies inside
  the cell pin, so Metal1 is held by the project's mask comparison
  (`make eco-masks`), which finds its mask unchanged.
- The ECO's constraints pick the functional register nearest the mean
  clock arrival by timing every register of the clock, which takes about
  a minute more in each session of the router with six scenes.
- CI runs the new bench case on the RTL of release 1.2 and the flow of
  release 1.1 through routing. The ECO stage, its views and checks, and
  the whole sign-off are left to `make signoff`.
- The release holds no scan test patterns, and the mbist mode has no
  timing model.
- A timing model's input checks take out the port net's shielding for the
  constraints' driving cell, which is exact for that cell alone.
- The IR solution passes some rail current through nodes in the cells'
  pin stubs. `make check-em` holds such a row to the width of the grid
  wire at its end, not of the stub.
- The clk_axi scan chain (port 10 on this layout, port 11 in release
  1.0) has its scan ports timed against clk_core, because the constraints
  find a chain's clock with a fan-out query that none of the tools here
  provides. That budget is tighter than the specification's.

## Building and testing

The test command is:

    make test

It runs the model's self-test and sign-off's lock, design, bench, coverage
and mutant checks on release 1.2's copy of the sources, then release 1.1's
flow at full size through placement and the global-route check, the timing
report per mode, the floorplan and scan check with its planted-fault
self-test, sign-off's early run on the placed design, the flow on through
the clock trees, routing and the ECO stage with its route checks,
equivalence, the scan shift simulation, the reset check, and the MBIST
fault runs on the RTL with their self-test. CI runs it on a clean clone in
about 24 minutes (runs `ci-d0fc126`, 1,412 s, and `ci-d2a9cdb`, 1,470 s). It leaves the metal ECO of release
1.2, its views and checks and the whole sign-off to `make signoff`.

`make signoff` rebuilds release 1.1's final database from the checkout,
applies the patches of `eco/` to a copy of the sources, synthesizes it,
finds and proves the patch (`make eco-patch`), routes it (`make
eco-route`), writes the GDS and the views of the ECO layout (`make
eco-gds`, `make eco-views`), runs each own check on that layout followed by
its planted fault (floorplan and scan, clock insertion and the clk_axi
balance, decap and spares, density, views, scan shift, reset, MBIST faults
on the RTL and the final netlist, the patch, the wiring of every other net
and the masks), then `signoff run` whole with the ECO's configuration,
then the checks that read its results (`make check-em` on its IR solution,
`make check-models` against its record), and ends with one line per check.
`SIGNOFF_FLAGS=--record` renews the figures in
[runs/signoff.csv](runs/signoff.csv). `make` alone builds release 1.1's
hand-off views (`build/views`); each stage keeps its database under
`build/` and is redone only when its inputs change.

Other targets: `make eco-timing` times the ECO and release 1.1 alike in
every mode and corner; `make picture-eco` draws the rerouted nets
([picture](doc/layout_eco.png)); `make eco-patch-equiv` proves the patched
netlist equal to the changed RTL; `make mbist-faults` runs the MBIST fault
runs on the RTL and the final netlist; `make check-models` and `make
check-em` are the model and current-density checks of `make signoff`;
`make correlation` compares the flow's setup slack with sign-off's on the
100 worst endpoints; `make mutant-proof` proves that the two surviving
mutants change no output of their unit (about 3 minutes, outside CI);
`make congestion` maps the global-route congestion of the placed design
around the rake's tap selectors, with the open router, since the flow's
router draws no map.

Tools needed: the `signoff` command (the project's sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, GNU make
and Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, as release 1.1 taped it out |
| `eco/` | release 1.2's RTL, bench and constraints changes as patches, and the planted mutants |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | stage scripts, floorplan, scan, checks |
| `tools/` | tool command lines and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review table, integration notes, release note, pictures |
