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

![Routed design, run flow-early-read](doc/layout_final.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
findings of the plan reviews in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target against the figure measured, with the run that
measured it. Runs are recorded in [runs/](runs/). The figures come from
the RTL of commit `d9f3c71` and the flow of commit `0830138`, with the fill
of commit `86a474c` (run `signoff-third`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Placed instances | about 103,000 | 102,894 (`FINGERS` = 4) | `flow-early-read` |
| Sustained chips per chain per cycle | at least 4.0 | 4.0 | `signoff-third` |
| Bench runs on the RTL | all pass | 16 of 16 items | `signoff-third` |
| Coverage of lines and branches | at least 90% | 99.7% lines, 99.3% branches | `signoff-third` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | `signoff-third` |
| Die area | under 7 mm2 | 5.23 mm2 (2,709.12 x 1,931.58 um) | `flow-early-read` |
| Aspect | 1.4 | 1.4025 | `flow-early-read` |
| Starting utilization | 62% | 62.1% | `flow-early-read` |
| Placed setup WNS, slow corner, func / mbist / shift | above -0.31 ns; shift met | -0.288 / -0.288 / +4.429 ns | `ci-pieces` |
| Global-route overflow after placement | 0 | 8 gcell edges: not met (0 with a density limit east of the survivor banks, which misses the placed timing limit) | `ci-pieces`, `east-band` |
| Global-route overflow after the clock tree | 0 | 4 gcell edges, 1 after repair: not met | `flow-early-read` |
| Early sign-off on the placed design | pass in all modes | partial, with the `trst_n` limit row listed | `ci-pieces` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 2.286 ns (skew 0.363 ns) | `flow-early-read` |
| Decap share of rows | at least 8% | 9.03% | `flow-early-read` |
| Spare cells | 1% of instances | 1.31% in 96 groups | `flow-early-read` |
| Router DRC and antenna after the ECO | 0 | 0 and 0 | `flow-early-read` |
| Setup / hold WNS, flow timer, slow / fast | not negative | +0.030 / +0.079 ns | `flow-early-read` |
| Setup / hold WNS, sign-off, slow / fast | not negative | -0.067 / -0.052 ns: not met | `signoff-third` |
| Metal fill, width / space / density | rules met | 0 narrow, 0 close, 38.2% to 48.4% of the die | `fill-rect`, `signoff-third` |
| Static IR drop, VDD / VSS | at most 1.6% | 1.55% / 0.95% | `signoff-third` |
| Equivalence, final netlist against RTL | proved | proved (6 of 6) | `signoff-third` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; drc (TopMetal2 density), slack and sdc open | `signoff-third` |

## What is closed and what is open

RTL is frozen at commit `d9f3c71`, with the outline fixed at 2,709.12 x
1,931.58 um (5.23 mm2) from the measured cell area at 62% starting
utilization. A later RTL change needs a reason from a report, a review or a
failing test.

Closed: the specification and review table, the reference model, the RTL of
every unit at full size, the self-checking bench, coverage and mutants,
constraints by mode, and the flow from synthesis through placement, scan,
clock trees, spares, decap, routing, the ECO stage, metal fill and the GDS
merge, with the floorplan, scan, insertion-delay and route checks,
equivalence, scan shift simulation and the four-state reset check.

Open, from the whole sign-off (run `signoff-third`, figures in
[runs/signoff-third.rst](runs/signoff-third.rst)):

- setup at the slow corner in func and mbist: -0.067 ns, 6 endpoints, from
  the Viterbi branch metrics to the ACS metric registers, where the flow's
  timer reads +0.030 ns;
- hold at the fast corner in func and mbist: -0.052 ns, 10 endpoints, into
  the survivor banks' BIST write enable, where the flow's timer reads
  +0.079 ns; the flow's extraction leaves out the vias' resistance, and
  repairs of both paths on the routed design cost other paths 0.14 to
  0.66 ns in the crowded channel east of the survivor banks (run
  records [runs/flow-fourth.rst](runs/flow-fourth.rst));
- global-route overflow of a few gcell edges in that channel, where the
  via stacks under the TopMetal1 straps leave 12 vertical tracks a gcell;
  a density limit on its rows clears it but misses the placed timing
  limit by 9 ps, and detailed routing ends clean without it;
- the `trst_n` input budget, which the locked limits do not give;
- the global TopMetal2 density rule of DRC, which the chip's grid meets
  since the block leaves TopMetal2 empty;
- a weakness of the bench: it resets the core only while the LLR reader is
  idle, so a lost reset of a reader register that returns to its reset
  value at the end of each block goes untested. The two surviving mutants
  of the draw (the result buffer select of the RS decoder loaded while
  idle, and the reader's word count without a reset) leave every port
  unchanged, by a formal check of each unit that is not part of the
  repository.

Open items of sign-off stand in [signoff/pending](signoff/pending), each
with its reason. The design is not signed off. The hand-off views are
built by `make views` from the layout of run `signoff-third`.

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
change.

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
