# Katun-SCH

Katun-SCH is the replicated crossbar scheduler of a bit-sliced router fabric
card, built in IHP SG13G2 from RTL to GDS. Three copies on a card see the same
requests, each computes a 16x16 schedule for every slot of 32 core cycles,
they exchange their schedules over a shared grant bus, and each drives the
per-output majority onto the configuration bus to the crossbar slices. The chip
holds eight two-port SRAMs (one counter bank each), a hardened matcher partition
and an 80-pad ring, and runs at 137.5 MHz at the slow corner.

![Placed chip](runs/layout_chip_placed.png)

The specification is in doc/plan.rst (units, slot timing, floorplan, clocks,
power) and doc/interface.rst (pins, frames, registers, resets). The design
review and the test that covers each finding are in doc/design_review.rst.

## Targets and results

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput: one voted schedule per slot | 32.0 core cycles | 32.0 (`bench_slot_cycles`) | B1, 7e31592 |
| latency, mark at the pins to first configuration beat | 64 core cycles | 62 (bench); 61.6 (card, phases swept) | B1, 7e31592; K1, 501ad54 |
| core clock 137.5 MHz, slow corner, placed (5% OCV, uncertainty, scan flops) | WNS no worse than -0.36 ns | matcher +0.09 ns, chip +0.30 ns | M7, C5, 03a8873 |
| setup and hold in every mode and corner, extracted | no negative slack | not run (no clock tree or routing yet) | |
| clock insertion / skew | 3.5 ns / 0.6 ns | not run | |
| hold buffers | under 8% of cell area | not run | |
| static IR drop | 3% (2% top, 1% matcher) | not run | |
| outline aspect, starting utilization | 1.0 to 1.2, 52% | 1.164, 51.9% of both levels and SRAMs | C5, 03a8873 |
| north-east keep-out, 300 um | no cells, no signal wires | no cells (placed); wires not yet routed | C5 |
| pad ring | 80 pads, 20 a side | 56 signal + 24 supply, 20 a side | C5 |
| size | about 32,000 cells | 59,347 logic cells at 4 classes (27,480 matcher + 31,867 top) | sizing.rst |
| sign-off (`signoff run`, every level and mode) | SIGNOFF PASS | not run whole; bench passes, mutants 22 of 30 (bar 26) | B1, U2, 7e31592 |

## Status

Both levels are synthesized at 4 traffic classes, floorplanned and placed
with positive setup slack at the slow corner. The RTL passes the sign-off
bench (all eleven runs) and the card test of three copies. The design is not
signed off: no clock tree, routing, GDS or whole `signoff run` exists yet, and
the open items stand in signoff/pending and doc/design_review.rst.

Open:
- Mutants: 22 of 30 caught over all modules (bar 26); the control draw passes.
- Size: the design is about 1.85 times the planned 32,000 cells even at the
  smallest accepted class count (runs/sizing.rst).
- Scan chains are swapped to scan flops but not stitched.
- Clock tree, routing, GDS, seal ring and fill, hand-off views, IR drop and the
  project's own sign-off scripts (flat timing, insertion and skew, hold-buffer
  area, TopMetal2 spacing, current density, four-state simulation) are not
  built yet.
- The two-live-copies rule of the design review (S4) is not built.
- Weaknesses listed in doc/design_review.rst, among them the card test's R4
  failure at one seed and the rejoin bound at 33-cycle marks.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the
project's sign-off; its configurations are in signoff/), OpenROAD-flow-scripts
with OpenROAD and Yosys (`$FLOW_HOME`), the IHP SG13G2 kit with its SRAM and
I/O libraries (`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`) and Python 3 with pytest.

`signoff` judges each level. The project's own checks cover what it does not
measure, each with a case that it must fail on:

| check | make target | seen to fail on |
|---|---|---|
| scan flush through all six chains, matcher and chip netlists | `scan-match`, `scan-chip`, `scan-final` | `scan-broken`: a chain with a skipped flop, a flop held out of shift |
| four-state reset simulation in Icarus, no output pin unknown | `xprop` | `xprop-bad`: a copy of the SPI registers with one reset removed |
| latency and throughput from the bench's FIGURE lines, and the card test | `figures` | `figures-bad`: six bad logs in tests/cases/figures |
| flat timing of the chip with the matcher's netlist and parasitics, every mode and corner | `timing-flat` | `timing-cases`: a small design with failing paths and a missing SPEF |
| clock insertion (3.5 ns) and skew (0.6 ns) over both levels | `timing-clock` | `timing-cases` |
| hold buffers under 8% of cell area | `timing-hold` | `timing-cases` |
| clock-path slew, where an SDC sets `set_max_transition -clock_path` | `timing-slew` | `timing-cases`; no SDC sets the limit, so it reports N/A |
| starting utilization, aspect ratio, keep-out on the database | `check-outline` | `selftest-outline`: a cell and a wire moved into the keep-out |
| keep-out on the GDS | `check-keepout-gds` | `selftest-keepout-gds` |
| TopMetal2 spacing (TM2.bR) | `check-tm2` | `selftest-tm2`: generated GDS with two close wide lines |
| DC current density from the IR run's current files | `check-current-density` | `selftest-current-density`: the currents times 1000 |
| floorplan, pin sides, macro orientation, chains, layers (CI) | `check-floorplan` | its cases in scripts/check_floorplan.py |

## Test command

    make ci

`.ci/run` installs the packages it needs and calls this command. It runs the
model tests, the vector check, the unit benches, the sign-off bench
(`signoff run --only lock,design,bench,mutants`), the figures check with the
short card test, the four-state simulation, the matcher flow through global
placement with its gate, the scan flush of the matcher's placed chains and of
the broken copies, `signoff run --early` on both levels and the floorplan
check.

`make signoff` rebuilds both levels from a clean checkout to GDS (matcher,
its timing ECO and views, the chip, seal ring and fill, the hand-off views in
build/handoff), then runs `signoff run` on each level and every check in the
table above, and prints a tally. It takes several hours on 8 threads.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | sign-off testbench and its generated vectors |
| model/ | Python reference model of one copy and of a card |
| tests/ | unit benches, the card test, scan flush, four-state simulation, bad inputs of the own checks (tests/cases), kit-cell models |
| sdc/ | constraints by level, mode, clock and interface |
| flow/ | OpenROAD-flow-scripts configurations and Tcl hooks |
| scripts/ | floorplan generator, flow gate, own sign-off checks, chip finishing, pad list |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and records |
| doc/ | specification and design review |
