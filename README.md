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

![Placed design, run f4-place](doc/layout_placed.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
findings of the plan reviews in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives each target against the figure measured, with the run that
measured it. Runs are recorded in [runs/](runs/). The figures come from
commits `f8fa0d2` to `401b0f9` and the runs named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Placed instances | about 103,000 | 102,674 (`FINGERS` = 4) | `f4-place` |
| Sustained chips per chain per cycle | at least 4.0 | 4.0 | `bench-mutfix` |
| Bench runs on the RTL | all pass | 16 of 16 items | `bench-mutfix` |
| Coverage of lines and branches | at least 90% | 99.7% lines, 99.3% branches | `bench-mutfix` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | `bench-mutfix` |
| Die area | under 7 mm2 | 4.97 mm2 (2,638.1 x 1,882.4 um) | `f4-place` |
| Aspect | 1.4 | 1.401 | `f4-place` |
| Starting utilization | 62% | 62.1% | `f4-place` |
| Placed setup WNS, slow corner, func / mbist / shift | above -0.31 ns; shift met | +0.119 / +0.119 / +4.558 ns with wire estimates from layer RC | `f4-place` |
| Same, with the extraction rules as wire estimates (flow as committed) | above -0.31 ns; shift met | -0.777 / -0.777 / +4.560 ns: not met | `ci-c966234` |
| Global-route overflow | 0 | 0 after the clock tree, decap and spares | `route-1` |
| Equivalence, placed netlist against RTL | proved | proved | `verify-place` |
| Early sign-off on the placed design | pass in all modes | partial, with the `trst_n` limit row listed | `f4-place` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 1.867 ns (skew 0.422 ns) | `route-1` |
| Decap share of rows | at least 8% | 9.03% | `route-1` |
| Spare cells | 1% of instances | 1.22% in 88 groups | `route-1` |
| Router DRC and antenna after the ECO | 0 | 0 and 0 | `route-1` |
| Routed setup / hold WNS, func, slow / fast | not negative | +0.060 / +0.080 ns (router's extraction) | `route-1` |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL of
every unit at full size, the self-checking bench (11 runs), coverage and
mutants, constraints by mode, and the flow through placement, clock trees,
spares, decap, routing and the ECO stage, with the floorplan, scan,
insertion-delay and route checks, equivalence of the placed netlist, scan
shift simulation and the four-state reset check.

Open, from the first whole sign-off (run `signoff-first`, SIGNOFF FAIL,
figures in [runs/signoff-first.rst](runs/signoff-first.rst)) and the
checks since (run `signoff-checks-2`, on the flow with the per-bank write
data, port buffers and the widened grid):

- setup at the slow corner in func and mbist: -0.092 ns, 3 endpoints, from
  the combiner's sum registers to LLR bank 0's write-data registers across
  the die (`signoff-checks-2`); a registered copy of the sums beside each
  bank is the next RTL change, so RTL is not frozen;
- slew at the slow corner: 7 pins at up to 2.661 ns against 2.507 ns
  (`signoff-checks-2`);
- IR drop on the widened grid and DRC of the new GDS: not yet measured;
  the first grid read 3.33% (VDD) and 2.18% (VSS) against 1.6%
  (`signoff-first`);
- global route after the clock tree: 1 gcell edge over by 1 track,
  detailed routing clean (`signoff-checks-2`);
- the `trst_n` input budget, which the locked limits do not give.

Port buffers and unread inputs now pass (`signoff-checks-2`). Open items of
sign-off stand in [signoff/pending](signoff/pending), each with its
reason. The design is not signed off.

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
