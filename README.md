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

![Routed and filled design of release 1.3, run signoff-1.3](doc/layout_final.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
findings of the plan reviews in [doc/design_review.rst](doc/design_review.rst).
The chip team's data (abstract, supplies, clocks, budgets, test, power,
views and the tapeout checklist) is in
[doc/integration.rst](doc/integration.rst).

## Release 1.3

Release 1.3 is built by commit `de9c206` from a new layout run. It mends
three faults of release 1.2 and holds every rule of the kit's density deck
but TopMetal2's on the final GDS. Its note is
[doc/release-1.3.rst](doc/release-1.3.rst).

`make signoff SIGNOFF_FLAGS=--record` on this layout gave SIGNOFF PASS
with 30 checks (run `signoff-1.3b`), and `signoff run --release` gave
SIGNOFF PASS with 31 checks (run `release-1.3`), so release 1.3 is signed
off. Three targets that the project's own checks measure are not met, and
`signoff/pending` lists each with its figure: the starting utilization of
67.9% against 62%, the clk_axi balance of -0.258 ns against 0.10 ns, and
the current in 3 of 1,684,785 Metal1 followpin segments, at most 105.9% of
the technology LEF's limit at 1.25 times the peak window's power. Every other own check passed and found its
planted fault.

What changed since release 1.2:

- A block of 4,095 or 4,096 symbols is handed to the decoder in the cycle
  that admits its last pair, so a frame that follows 0 to 2 beats behind
  finds its first word read (specification, Section 6.4). Release 1.2
  dropped it.
- The descriptor queue holds 66 blocks, as many complete blocks of 62 or
  more symbols as the LLR buffer can hold, so no count of waiting blocks
  drops a legal frame; frames with `N` below 62 are dropped (specification,
  Section 6.3). Release 1.2 dropped the fifth minimal frame behind a long
  block.
- The MBIST start and status cross between `tck` and `clk_core` by a
  four-phase handshake and one status vector, so a run while `tck` stands
  still reads DONE once it runs again, and no capture shows a state that the
  controller never had (interface, Section 7.1).
- The density check holds Activ, GatPoly, LBE and the slit rule besides
  the metal layers.
- Release 1.2's change to the finger table copy is part of the sources.
- Scan has 21 chains, since the queue brings the `clk_core` flip-flops to
  19,602, more than 19 chains of 1,000 hold.

Each mend has a bench case that fails on release 1.2's RTL (run
`bench-1.3-before`) and a planted fault in the sign-off configuration that
takes the mend back, which the bench catches (run `faults-1.3`). The
placement limits of the west band and the ACS array were raised for the
queue's cells (specification, Section 15.1).

Release 1.2 is release 1.1's layout with a metal-only ECO. Its patches,
makefiles, scripts and configuration stay in the tree outside the build and
CI (`eco/`, `flow/eco*`, `signoff/tenonel_smc-eco.toml`), and commit
`7e94118` runs them ([doc/release-1.2.rst](doc/release-1.2.rst)). Release
1.1 is commit `3d97640` ([doc/release-1.1.rst](doc/release-1.1.rst)) and
release 1.0 commit `13ba155` ([doc/release-1.0.rst](doc/release-1.0.rst)).
A checkout of any of them and `make signoff` rebuild it.

## Targets and results

The table gives each target of the requirements against the figure measured
on the final layout, with the run that measured it. Runs are recorded in
[runs/](runs/). Every figure comes from the layout of release 1.3, built by
commit `de9c206` (runs `flow-1.3e` and `signoff-1.3b`), unless its run says
otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable | `signoff-1.3b` |
| Own checks of `make signoff` | all pass, each seen to fail | 8 of 10 pass, check-final with the starting utilization OPEN; check-clock (clk_axi balance) and check-em (Metal1 followpin current) fail on items listed in `signoff/pending`; all 10 self-tests find their planted faults | `signoff-1.3b` |
| Release run (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, record 20 of 20 | `release-1.3` |
| Frame directly behind a block of 4,095 or 4,096 symbols | decoded | case `follow` (followers 0, 1 and 2 beats behind, K=3 and 7, 1 and 2 repeats) fails on release 1.2, passes on release 1.3's RTL and netlists; the old hand-over, planted, fails it | `bench-1.3-before`, `signoff-1.3b`, `faults-1.3` |
| Minimal frames behind the longest block at the rated rate | every frame decoded | case `queue` (a 4,096-symbol block and 40 minimal frames, full rate and 78%) fails on release 1.2 from the fifth frame, passes on release 1.3; a queue of four, planted, fails it | `bench-1.3-before`, `signoff-1.3b`, `faults-1.3` |
| MBIST start with `tck` stopped in Run-Test/Idle | DONE after the run, a later start runs | the `tck` stop case fails on release 1.2, passes on release 1.3; the old handshake, planted, fails it | `bench-1.3-before`, `signoff-1.3b`, `faults-1.3` |
| Clocks | clk_core 160 MHz; clk_axi 80 MHz divided, synchronous; tck 20 MHz, asynchronous | timed at 6.25, 12.5 and 50 ns; clk_core and clk_axi related, tck through synchronizers (crossings 10 of 10) | `signoff-1.3b` |
| Modes | func, shift, mbist at slow, typical and fast | 3 modes at 3 corners, slack 63 of 63 items | `signoff-1.3b` |
| Setup / hold, func and mbist | not negative, 5% OCV, 190 / 50 ps uncertainty | +0.061 ns slow / +0.036 ns fast | `signoff-1.3b` |
| Setup / hold, shift | not negative | +3.842 ns slow / +0.036 ns fast | `signoff-1.3b` |
| Port budgets | chips 2.2, keystream 2.5, bytes 3.1, AXI 5.6 ns; JTAG 50% in and 20% out, trst_n and scan 40% | held at 3 corners in every mode (sdc 31 of 31) | `signoff-1.3b` |
| Sustained chips per chain per cycle | at least 4.0 | 4.0 | `signoff-1.3b` |
| Noise-floor loop | at most 20 cycles to the updated scale | assertion held in all 12 bench runs | `signoff-1.3b` |
| Bench runs, RTL / gate level | all pass | 17 of 17 items (12 runs) / 24 of 24 | `signoff-1.3b` |
| Coverage of lines and branches | at least 90% | 3 of 3 items passed | `signoff-1.3b` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 20 of 20 | `signoff-1.3b` |
| Equivalence | final netlist against RTL | 6 of 6 items passed | `signoff-1.3b` |
| Placed instances | about 103,000 | 126,639 logic instances by `make check-cells` (`FINGERS` = 4, its lower bound; the queue adds about 11,000 cells) | `signoff-1.3b` |
| Outline | fixed at RTL freeze, under 7 mm2 | 2,709.12 x 1,931.58 um = 5,232,882 um2 (bound 5,232,000 to 5,233,000) | `signoff-1.3b` |
| Aspect / starting utilization | 1.4 / 62% | 1.4025 / 67.9%, open: the frozen outline holds the queue's cells (`signoff/pending`) | `signoff-1.3b` |
| Placed setup WNS, slow | above -0.31 ns | -0.125 ns | `ci-a7c8009` |
| Global-route overflow, placement / clock tree | 0 / 0 | 2 gcell edges, not met / 0; detailed routing clean | `ci-a7c8009`, `flow-1.3e` |
| Congestion around the rake's tap selectors | read the map | selector areas 50.9% and 52.1% full on average against the die's 48.4%, 1.01% and 0.33% of their gcells at 90% or more against 1.59%, open-router overflow 0 ([map](doc/congestion_placed_1.3.png)) | `congestion-1.3` |
| Pin edges | chips and keystream west, bytes east, AXI and test south | as required (`make check-final`, `make check-views`) | `signoff-1.3b` |
| Layers | Metal1 to TopMetal1, TopMetal2 the chip's | routing up to TopMetal1, 0 wire and 0 fill on TopMetal2 | `signoff-1.3b` |
| Supply taps | five per rail on the north and south edges | VDD 3 north and 2 south, VSS 2 north and 3 south, on TopMetal1 | `signoff-1.3b` |
| clk_core insertion delay | at most 3.0 ns | 2.252 ns at the slow corner (skew 0.377 ns); clk_axi balance -0.258 ns against 0.10 ns, open (`signoff/pending`) | `signoff-1.3b` |
| Static IR drop at the peak window | at most 2% at 1.25 times its power (1.6%) | VDD 1.58%, VSS 1.15% | `signoff-1.3b` |
| Antenna | no violations | 0 nets | `signoff-1.3b` |
| DRC / LVS on the filled final GDS | clean, no waiver | 3 of 3 items passed / 12 of 12 items | `signoff-1.3b` |
| Density fill | every rule of the kit's density deck but TopMetal2's | Activ 40.4% (windows within 25 to 65%), GatPoly 17.5%, Metal1 to Metal5 36.5% to 47.4%, TopMetal1 43.8%, LBE 0%; no plate over 35 um; fill 0 narrow, 0 close; TopMetal2 empty (`make check-density`, 32 items) | `signoff-1.3b` |
| Decap | at least 8% of rows, no empty 100 um square | 9.04%, every one of 33,668 windows holds decap | `signoff-1.3b` |
| Spare cells | 1% of instances, each cell within 200 um of a group | 1,344 free, 1.06% in 96 groups, farthest cell 165.8 um | `signoff-1.3b` |
| Scan chains and shift | one domain a chain, every chain shifts | 21 chains (20 of 980 or 981, 1 of 607), 21 of 21 shift on the final netlist | `signoff-1.3b` |
| Four-state reset check | no control output unknown after reset | 14 of 14 on the RTL and on the synthesized netlist | `signoff-1.3b` |
| Flow against sign-off | within 0.02 ns, or the ECO aimed by the gap | flow +0.060 ns against sign-off +0.061 ns on the worst endpoint; the ECO aims at 0.10 ns from the gap of up to +0.087 ns on release 1.0 | `signoff-1.3b`, `flow-correlation` |
| Timing models against flat timing | 0 ports over 10 ps; slow min period at most 6.25 ns and within 10 ps of sign-off's | 0 ports over 10 ps at 3 corners in both modes; slow func period 6.1914 ns against sign-off's 6.1886 ns | `signoff-1.3b` |
| Supply grid current density | every segment, via and tap at most 100% of the LEF's limit at 1.25 times the window's power | Metal1 followpin rails at most 105.9% (3 of 1,684,785 segments over 100%), open (`signoff/pending`); every via, other wire and tap under 100%, the highest TopVia1 at 95.1% | `signoff-1.3b` |
| MBIST against planted faults | every planted fault of a class the test detects is caught | 41 of 41 on the RTL and the final netlist | `signoff-1.3b` |

## What is closed and what is open

RTL was frozen at commit `d9f3c71`, with the outline fixed at 2,709.12 x
1,931.58 um (5.23 mm2), and again at commit `84565f7` after the setup miss
of run `signoff-third` at the Viterbi decoder's ACS compare. The MBIST
port-B pass (commit `c487647`) followed for the four fault runs behind
port B that failed (run `mbist-faults`), and release 1.1 was built with it.
Release 1.2 changed the table-copy enable in metal alone. Release 1.3
changes the combiner's hand-over and queue and the MBIST handshake, and is
a new layout in the frozen outline; the specification's limits bound the
die area to it.

Closed: every other target of the table above, by sign-off where it
measures the target and by the project's own checks elsewhere. Density is measured by
the project's check of the final GDS (`make check-density`), because the
kit's density deck also holds TopMetal2, the chip grid's layer, to its
global minimum; the block leaves TopMetal2 empty and its density is the
chip's.

Open: the starting utilization of 67.9%, the clk_axi balance of -0.258 ns
and the Metal1 followpin current of up to 105.9% of its limit
(`signoff/pending`), and 2 gcell edges of overflow in the global route of
the placed design, where the clock-tree stage's global route, from which
detailed routing starts, has none. The list below gives the weaknesses
besides.

- The placed instance count is 126,639 logic instances by `make check-cells` (run `signoff-1.3b`) against the planned 103,000,
  with `FINGERS` at its lower bound of 4. The descriptor queue of 66
  entries adds about 11,000 synthesized cells and 2,552 flip-flops, so the
  specification's size section gives the corrected figure.
- Sign-off's setup margin is +0.061 ns, on the ACS array, where the
  flow's ECO stage read +0.060 ns (runs `flow-1.3e` and `signoff-1.3b`). On the
  release 1.0 layout the flow's extraction read up to 0.087 ns more slack
  than sign-off's in the ACS array, so the ECO stage aims at 0.10 ns
  ([runs/flow-correlation.rst](runs/flow-correlation.rst)).
- Power over the peak window is 318.0 mW (run `signoff-1.3b`); release 1.0
  drew 291.64 mW. The
  ECO stage's clock-tree repair, which sized 764 clock buffers down in
  release 1.0, left hold negative on each 1.1 layout and was taken back
  ([runs/power-1.1.rst](runs/power-1.1.rst)).
- Two surviving mutants of earlier draws (the RS decoder's result-buffer
  select loaded while idle, and the LLR reader's word count without a
  reset) are proved by `make mutant-proof` to change no output of the unit
  that reads them, from a one-cycle reset
  ([runs/mutant-proof.rst](runs/mutant-proof.rst)). A third, a TAP status
  synchronizer's first stage without reset, is shown by reasoning to reach
  no port, since the view takes only a vector that two successive edges
  agree on; the unit proof ends with no answer on the TAP
  ([runs/bench-tapfix.rst](runs/bench-tapfix.rst)).
- The bench resets the core while the LLR reader is active; a word read in
  flight in the very cycle of the reset is not checked, since the bench
  sees only the ports.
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
- A run of more than 255 dropped frames between two accepted blocks, which
  only a `byte_ready` stall of about 400 us can make, gives 255 marker
  bytes; FRAMES_DROPPED and OVERFLOW count every drop (specification,
  Section 6.3).
- A core reset within four `tck` edges of the MBIST acknowledge gives one
  run or none, and a `tck` slower than a run can show BUSY=0 and DONE=0 for
  one period (interface, Section 7.1). The bench runs `tck` at 50 ns; the
  core reset after a failed run and the crossing's skew rest on the
  crossing check and on RTL simulation outside the bench, since the macro
  models never fail.
- The density check's fill items hold the least width and spacing of the
  fill, not its greatest width (AFil.a and GFil.a, 5 um); the fill squares
  are 3.4 to 5 um.
- The release holds no scan test patterns, and the mbist mode has no
  timing model.
- A timing model's input checks take out the port net's shielding for the
  constraints' driving cell, which is exact for that cell alone.
- The IR solution passes some rail current through nodes in the cells'
  pin stubs. `make check-em` holds such a row to the width of the grid
  wire at its end, not of the stub.
- The clk_axi scan chain (port 11 on this layout and in release 1.0, port
  10 in release 1.1) has its scan ports timed against clk_core, because the
  constraints find a chain's clock with a fan-out query that none of the
  tools here provides. That budget is tighter than the specification's.

## Building and testing

The test command is:

    make test

It runs the model's self-test and sign-off's lock, design, bench, coverage
and mutant checks on the RTL, then the flow at full size through placement
and the global-route check, the timing report per mode, the floorplan and
scan check with its planted-fault self-test, sign-off's early run on the
placed design, the flow on through the clock trees, routing and the ECO
stage with its route checks, equivalence, the scan shift simulation, the
reset check, and the MBIST fault runs on the RTL with their self-test. CI
runs it on a clean clone in about 43 minutes (run `ci-a7c8009`, 2,575 s). It
leaves the final GDS, the views, their checks and the whole sign-off to
`make signoff`.

`make signoff` builds the layout from the checkout, writes the GDS and the
hand-off views, runs `signoff run` whole and, beside it, each own check on
the layout followed by its planted fault (floorplan and scan, clock
insertion and the clk_axi balance, decap and spares, density, views, scan
shift, reset, MBIST faults on the RTL and the final netlist), then the
checks that read sign-off's results (`make check-em` on its IR solution,
`make check-models` against its record), and ends with one line per check.
`SIGNOFF_FLAGS=--record` renews the figures in
[runs/signoff.csv](runs/signoff.csv). `make` alone builds the hand-off
views (`build/views`); each stage keeps its database under `build/` and is
redone only when its inputs change. The layout repeats exactly at a fixed
thread count; the release was built with `THREADS=8`.

Other targets: `make mbist-faults` runs the MBIST fault runs on the RTL and
the final netlist; `make check-models` and `make check-em` are the model
and current-density checks of `make signoff`; `make correlation` compares
the flow's setup slack with sign-off's on the 100 worst endpoints; `make
mutant-proof` proves that two surviving mutants change no output of their
unit (about 3 minutes, outside CI); `make congestion` maps the global-route
congestion of the placed design around the rake's tap selectors, with the
open router, since the flow's router draws no map.

Tools needed: the `signoff` command (the project's sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, GNU make
and Python 3 with NumPy. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `eco/` | release 1.2's metal ECO: its RTL, bench and constraints patches and planted mutants, run at commit `7e94118` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | stage scripts, floorplan, scan, checks |
| `tools/` | tool command lines and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items, planted faults |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review table, integration notes, release note, pictures |
