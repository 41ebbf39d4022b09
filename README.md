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

![Routed design, run untimed-route](doc/layout_final.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
findings of the plan reviews in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target against the figure measured, with the run that
measured it. Runs are recorded in [runs/](runs/). The layout figures come
from the RTL of commit `84565f7` and the flow of commit `59779fa` (runs
`untimed-route` and `signoff-sixth`); placement is that of run `acs-gap`,
which the later flow commits leave unchanged. The bench figures come from
the bench of commit `6d241ca` on that RTL.

| Target | Required | Measured | Run |
|---|---|---|---|
| Placed instances | about 103,000 | 107,246 (`FINGERS` = 4, its lower bound) | `acs-gap` |
| Sustained chips per chain per cycle | at least 4.0 | 4.0 | `signoff-sixth` |
| Bench runs on the RTL | all pass | 17 of 17 items (12 runs) | `signoff-sixth` |
| Coverage of lines and branches | at least 90% | 99.7% lines, 99.3% branches | `signoff-sixth` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | `signoff-sixth` |
| Die area | under 7 mm2 | 5.23 mm2 (2,709.12 x 1,931.58 um) | `acs-gap` |
| Aspect | 1.4 | 1.4025 | `acs-gap` |
| Starting utilization | 62% | 62.5% | `acs-gap` |
| Placed setup WNS, slow corner, func / mbist / shift | above -0.31 ns; shift met | -0.279 / -0.279 / +4.420 ns | `acs-gap` |
| Global-route overflow after placement | 0 | 0 | `acs-gap` |
| Congestion around the rake's tap selectors | read the map | no gcell over capacity; 99th percentile 87.5% in each rake's selector area, 91.2% over the die ([map](doc/congestion_placed.png)) | `congestion-rake` |
| Global-route overflow after the clock tree | 0 | 0, and 0 after repair | `untimed-route` |
| Early sign-off on the placed design | pass in all modes | partial, open only on the `trst_n` limit rows | `acs-gap` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 2.315 ns (skew 0.405 ns) | `untimed-route` |
| Decap share of rows | at least 8% | 9.04% | `untimed-route` |
| Spare cells | 1% of instances | 1.19% in 96 groups, every cell within 166.1 um | `untimed-route` |
| Router DRC and antenna after the ECO | 0 | 0 and 0 | `untimed-route` |
| Setup / hold WNS, flow timer, slow / fast | not negative | +0.106 / +0.052 ns | `untimed-route` |
| Setup / hold WNS, sign-off, slow / fast | not negative | +0.052 / +0.063 ns | `signoff-sixth` |
| Metal fill, width / space / density | rules met | 0 narrow, 0 close, 38.3% to 48.2% of the die on Metal1 to Metal5 | `untimed-route` |
| Static IR drop, VDD / VSS | at most 1.6% | 1.50% / 0.92% | `signoff-sixth` |
| Equivalence, final netlist against RTL | proved | proved (6 of 6) | `signoff-sixth` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; drc (TopMetal2 density, a tool item) and sdc (`trst_n` budget, a limit item) open | `signoff-sixth` |

## What is closed and what is open

RTL was frozen at commit `d9f3c71`, with the outline fixed at 2,709.12 x
1,931.58 um (5.23 mm2). One change followed, at commit `84565f7`, for the
setup miss of run `signoff-third` at the Viterbi decoder's ACS compare: the
branch-metric gaps are registered, and the decisions are unchanged. The RTL
is frozen again at that commit, and the outline stays as frozen.

Closed: the specification and review table, the reference model, the RTL of
every unit at full size, the self-checking bench, coverage and mutants,
constraints by mode, and the flow from synthesis through placement, scan,
clock trees, spares, decap, routing, the ECO stage, metal fill and the GDS
merge, with the floorplan, scan, insertion-delay and route checks,
equivalence, scan shift simulation and the four-state reset check. Setup
and hold at sign-off are met in every mode and corner, and global route has
no overflow after placement or after the clock tree.

Open, from the whole sign-off (run `signoff-sixth`, figures in
[runs/signoff-sixth.rst](runs/signoff-sixth.rst)) and run `untimed-route`:

- the `trst_n` input budget, which the locked limits do not give;
- the global TopMetal2 density rule of DRC: sign-off applies it to the
  block although the block's top layer is TopMetal1 and TopMetal2 belongs
  to the chip grid, so the item is the tool's. The project's density check
  of the final GDS (`make checks`) stands in: Metal1 to TopMetal1 meet
  their density rules and TopMetal2 is empty (run `untimed-route`);
- the placed instance count, 107,246 against the planned 103,000, with
  `FINGERS` at its lower bound of 4, so the specification's size section
  gives the corrected figure;
- the two surviving mutants of the draw (the result buffer select of the RS
  decoder loaded while idle, and the LLR reader's word count without a
  reset), which leave every port unchanged, by a formal check of each unit
  that is not part of the repository. The bench now resets the core while
  the LLR reader is active (run `bench-reset-read`); a word read in flight
  in the very cycle of the reset is not checked, since the bench sees only
  the ports;
- sign-off's setup margin is +0.052 ns, inside the ACS array; the flow's
  extraction gave that array up to 0.050 ns more slack than sign-off's,
  and the ECO stage aims at 0.05 ns for that reason.

Open items of sign-off stand in [signoff/pending](signoff/pending), each
with its reason. The design is not signed off. The hand-off views are
built by `make views` from the layout of run `untimed-route`.

## Building and testing

The test command is:

    make test

It runs the model's self-test, sign-off's lock, design, bench, coverage and
mutant checks on the RTL, the flow at full size through placement and the
global-route check, the timing report per mode, the floorplan and scan
check with its planted-fault self-test, sign-off's early run on the placed
design, the flow on through the clock trees, routing and the ECO stage with
its route checks, equivalence, the scan shift simulation and the reset
check. `make` alone builds everything through the hand-off views; each stage
keeps its database under `build/` and is redone only when its inputs
change. `make congestion` maps the global-route congestion of the placed
design around the rake's tap selectors, with the open router, since the
flow's router draws no map.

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
| `doc/` | specification, interface, review table, layout picture |
