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

![Routed and filled design of main, run signoff-1.1c](doc/layout_final.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
findings of the plan reviews in [doc/design_review.rst](doc/design_review.rst).
The chip team's data (abstract, supplies, clocks, budgets, test, power,
views and the tapeout checklist) is in
[doc/integration.rst](doc/integration.rst).

## Release 1.1

Release 1.1 is the signed-off release: the RTL of commit `c487647` and the
flow of commit `3d97640`. Its layout comes from the flow stages of commit
`f95ccce`, which `3d97640` leaves unchanged; it corrects one planted fault
of the current-density check's self-test. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of `f95ccce` gave SIGNOFF PASS
with 29 checks passed and the open-item list empty (run `signoff-1.1c`,
recorded at commit `97bb932`), and `signoff run --release` on that layout
at commit `3d97640` gave SIGNOFF PASS (run `release-1.1`, 30 checks
passed, lock and record included). `make signoff` in a clean checkout of
`3d97640` then passed every own check, each failing on its planted fault,
and gave SIGNOFF PASS with 30 checks and the same figures (run
`signoff-1.1d`). Its note is [doc/release-1.1.rst](doc/release-1.1.rst).

What changed since release 1.0:

- MBIST runs March C- a second time on the LLR banks, writing through
  port A and reading through port B. Four faults planted behind port B
  went undetected in release 1.0; all 41 fault runs now pass on the RTL
  and the final netlist (`make mbist-faults`).
- The hand-off views hold one timing model per mode (func, shift) and
  corner, with leakage and the outline's area, taken from sign-off's
  extractor. `make check-models` holds each to flat timing of the final
  netlist. Release 1.0's slow model read a 6.340 ns minimum period because
  its SPEF was the router's own extraction (run `models-1.1`).
- `make check-em` holds every supply segment, via and tap to the
  technology LEF's DC current-density limit at 1.25 times the peak
  window's power.
- Each VDD strap end widens into a 28 um TopMetal1 pad over 19 Metal5
  jumper pieces. The narrow joints explained VDD's higher drop (run
  `em-grid`), which falls from 1.56% to 1.40%.
- The ECO stage upsizes drivers over 0.3 ns of slew on paths under
  0.15 ns of slack (run `grid-joint`).
- The clock-tree stage aims every SRAM's clock pins 0.2 ns early, and the
  global-route stage resizes the driver of any clock pin over 0.15 ns on
  the global routes (commit `e67b604`).

Release 1.0 is the design and flow of commit `13ba155`, signed off by
runs `signoff-clean` and `release-1.0`, with its note in
[doc/release-1.0.rst](doc/release-1.0.rst). A checkout of `13ba155` and
`make signoff` rebuild it.

## Targets and results

The table gives each target of the requirements against the figure measured
on the final layout, with the run that measured it. Runs are recorded in
[runs/](runs/). Every figure comes from the layout of release 1.1, the RTL
of commit `c487647` and the flow of commit `f95ccce` (run `signoff-1.1c`),
unless its run says otherwise. The placed setup and placement overflow
figures come from run `acs-gap`, on the RTL of commit `84565f7`, before
the MBIST change.

| Target | Required | Measured | Run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, open-item list empty | `signoff-1.1c` |
| Own checks of `make signoff` | all pass, each seen to fail | 11 of 11 pass, each planted fault found | `signoff-1.1d` |
| Release run (`--release`) | SIGNOFF PASS | SIGNOFF PASS with 30 checks, lock and record included | `release-1.1` |
| Clocks | clk_core 160 MHz; clk_axi 80 MHz divided, synchronous; tck 20 MHz, asynchronous | timed at 6.25, 12.5 and 50 ns; clk_core and clk_axi related, tck through synchronizers (crossings 11 of 11) | `signoff-1.1c` |
| Modes | func, shift, mbist at slow, typical and fast | 3 modes at 3 corners, slack 63 of 63 items | `signoff-1.1c` |
| Setup / hold, func and mbist | not negative, 5% OCV, 190 / 50 ps uncertainty | +0.063 ns slow / +0.071 ns fast | `signoff-1.1c` |
| Setup / hold, shift | not negative | +4.371 ns slow / +0.078 ns fast | `signoff-1.1c` |
| Port budgets, chips / keystream | 2.2 / 2.5 ns in | held at 3 corners in func and mbist (sdc 31 of 31) | `signoff-1.1c` |
| Port budgets, bytes / AXI | 3.1 ns / 5.6 ns each way | held at 3 corners in func and mbist | `signoff-1.1c` |
| Port budgets, JTAG / trst_n / scan | 50% in and 20% out of TCK / 40% / 40% | held at 3 corners in every mode | `signoff-1.1c` |
| Sustained chips per chain per cycle | at least 4.0 | 4.0 | `signoff-1.1c` |
| Noise-floor loop | at most 20 cycles to the updated scale | assertion held in all 12 bench runs | `signoff-1.1c` |
| Bench runs, RTL / gate level | all pass | 17 of 17 items (12 runs) / 24 of 24 | `signoff-1.1c` |
| Coverage of lines and branches | at least 90% | 99.7% lines, 99.3% branches | `signoff-1.1c` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20; both survivors proved to change no output of their unit | `signoff-1.1c`, `mutant-proof` |
| Equivalence | final netlist against RTL | final against synthesis 17,707 of 17,707 registers proved; synthesis against RTL 16,779 of 17,776 proved, the other 997 compare points 0 differences in 64 random runs | `signoff-1.1c` |
| Placed instances | about 103,000 | 107,174 (`FINGERS` = 4, its lower bound) | `signoff-1.1c` |
| Outline | fixed at RTL freeze, under 7 mm2 | 2,709.12 x 1,931.58 um = 5,232,882 um2 (bound 5,232,000 to 5,233,000) | `signoff-1.1c` |
| Aspect / starting utilization | 1.4 / 62% | 1.4025 / 62.5% | `signoff-1.1c` |
| Placed setup WNS, slow | above -0.31 ns | -0.279 ns | `acs-gap` |
| Global-route overflow, placement / clock tree | 0 / 0 | 0 / 0 | `acs-gap`, `signoff-1.1c` |
| Congestion around the rake's tap selectors | read the map | no gcell over capacity; 99th percentile 87.5% in each selector area, 91.2% over the die ([map](doc/congestion_placed.png)) | `congestion-rake` |
| Pin edges | chips and keystream west, bytes east, AXI and test south | as required (`make check-final`, `make check-views`) | `signoff-1.1c` |
| Layers | Metal1 to TopMetal1, TopMetal2 the chip's | routing up to TopMetal1, 0 wire and 0 fill on TopMetal2 | `signoff-1.1c` |
| Supply taps | five per rail on the north and south edges | VDD 3 north and 2 south, VSS 2 north and 3 south, on TopMetal1 | `signoff-1.1c` |
| clk_core insertion delay | at most 3.0 ns | 2.253 ns at the slow corner (skew 0.505 ns); clk_axi balance -0.003 ns against 0.10; clock pin slew 111.42 ps against 150 | `signoff-1.1c` |
| Static IR drop at the peak window | at most 2% at 1.25 times its power (1.6%) | VDD 1.40%, VSS 1.03% at 304.66 mW | `signoff-1.1c` |
| Antenna | no violations | 0 nets | `signoff-1.1c` |
| DRC / LVS on the filled final GDS | clean, no waiver | 0 markers (862 rules) / 0 faults | `signoff-1.1c` |
| Density fill | every block layer within its rules | Metal1 to Metal5 38.2% to 48.1%, TopMetal1 43.6%, windows within 25 to 75%; fill 0 narrow, 0 close (`make check-density`) | `signoff-1.1c` |
| Decap | at least 8% of rows, no empty 100 um square | 9.04%, every one of 33,668 windows holds decap | `signoff-1.1c` |
| Spare cells | 1% of instances, each cell within 200 um of a group | 1.18% in 96 groups, farthest cell 165.5 um | `signoff-1.1c` |
| Scan chains and shift | one domain a chain, every chain shifts | 20 chains (19 of 897 or 898, 1 of 607), 20 of 20 shift on the final netlist | `signoff-1.1c` |
| Four-state reset check | no control output unknown after reset | 14 of 14 on the RTL and on the synthesized netlist | `signoff-1.1c` |
| Flow against sign-off, worst 100 endpoints | within 0.02 ns, or the ECO aimed by the gap | gap up to +0.087 ns in the ACS array; ECO aims at 0.10 ns | `flow-correlation` |
| Timing models against flat timing | 0 ports over 10 ps; slow min period at most 6.25 ns and within 10 ps of sign-off's | 0 of 302 ports over 10 ps in each of 6 scenes; 6.1870 ns against 6.1867 ns | `signoff-1.1c` |
| Supply grid current density | every segment, via and tap at most 100% of the LEF's limit at 1.25 times the window's power | worst Metal1 rail 80.4%, TopVia1 86.4%, nothing over | `signoff-1.1c` |
| MBIST against planted faults | every planted fault of a class the test detects is caught | 41 of 41 on the RTL and the final netlist; release 1.0 caught 36 of 40 | `signoff-1.1c`, `mbist-faults` |

## What is closed and what is open

RTL was frozen at commit `d9f3c71`, with the outline fixed at 2,709.12 x
1,931.58 um (5.23 mm2), and again at commit `84565f7` after the setup miss
of run `signoff-third` at the Viterbi decoder's ACS compare. The one RTL
change since is the MBIST port-B pass (commit `c487647`), made for the
four fault runs behind port B that failed (run `mbist-faults`). The
outline stays as frozen, and the specification's limits bound the die area
to it.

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
  where the flow's ECO stage read +0.091 ns (run `signoff-1.1c`). On the
  release 1.0 layout the flow's extraction read up to 0.087 ns more slack
  than sign-off's in the ACS array, so the ECO stage aims at 0.10 ns
  ([runs/flow-correlation.rst](runs/flow-correlation.rst)).
- Power over the peak window rose from 291.64 mW (release 1.0) to
  304.66 mW, 11.6 mW of it in the clock tree. The ECO stage's clock-tree
  repair, which sized 764 clock buffers down in release 1.0, left hold
  negative on each 1.1 layout and was taken back, and aiming every SRAM
  early made smaller leaves and 1,100 more clock buffers
  ([runs/power-1.1.rst](runs/power-1.1.rst)).
- The two surviving mutants of the draw (the RS decoder's result-buffer
  select loaded while idle, and the LLR reader's word count without a
  reset) are proved by `make mutant-proof` to change no output of the unit
  that reads them, from a one-cycle reset
  ([runs/mutant-proof.rst](runs/mutant-proof.rst)). The bench resets the
  core while the LLR reader is active; a word read in flight in the very
  cycle of the reset is not checked, since the bench sees only the ports.
- On the final netlist `scan_out` follows the last register of its chain,
  a data register without reset, so it is unknown after reset in func; the
  reset check reads the RTL and the synthesized netlist.
- The north VDD taps and the south VSS taps share x positions, so a chip
  TopMetal2 strap over a tap must end before the opposite edge
  ([doc/integration.rst](doc/integration.rst), Section 3.2).
- An AXI reset between a committed frame's acceptance and its processing
  start loads the cleared finger table for that frame (interface,
  Section 8.4).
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

It runs the model's self-test, sign-off's lock, design, bench, coverage and
mutant checks on the RTL, the flow at full size through placement and the
global-route check, the timing report per mode, the floorplan and scan
check with its planted-fault self-test, sign-off's early run on the placed
design, the flow on through the clock trees, routing and the ECO stage with
its route checks, equivalence, the scan shift simulation, the reset
check, and the MBIST fault runs on the RTL with their self-test. CI runs it
on a clean clone in about 26 minutes (run `ci-b15b5b8`, 1,547 s).

`make signoff` rebuilds the final GDS and the hand-off views from the
checkout, runs each own check on the final layout followed by its planted
fault (floorplan and scan, clock insertion and the clk_axi balance, decap
and spares, density, views, scan shift, reset, MBIST faults on the RTL and
the final netlist), then `signoff run` whole, then the checks that read its
results (`make check-em` on its IR solution, `make check-models` against
its record), and ends with one line per check. `SIGNOFF_FLAGS=--record` renews the
figures in [runs/signoff.csv](runs/signoff.csv). `make` alone builds
everything through the hand-off views (`build/views`); each stage keeps its
database under `build/` and is redone only when its inputs change.

Other targets: `make mbist-faults` runs the MBIST fault runs on the RTL
and the final netlist; `make check-models` and `make check-em` are the
model and current-density checks of `make signoff`; `make correlation`
compares the flow's setup slack with sign-off's on the 100 worst
endpoints; `make mutant-proof` proves that the two surviving mutants change
no output of their unit (about 3 minutes, outside CI); `make congestion` maps the global-route congestion of the placed design
around the rake's tap selectors, with the open router, since the flow's
router draws no map.

Tools needed: the `signoff` command (the project's sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, GNU make
and Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | stage scripts, floorplan, scan, checks |
| `tools/` | tool command lines and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review table, integration notes, release note, pictures |
