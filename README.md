# Katun-SCH

Katun-SCH is the replicated crossbar scheduler of a bit-sliced router fabric
card, built in IHP SG13G2 from RTL to GDS. Three copies on a card see the same
requests, each computes a 16x16 schedule for every slot of 32 core cycles,
they exchange their schedules over a shared grant bus, and each drives the
per-output majority onto the configuration bus to the crossbar slices. The chip
holds eight two-port SRAMs (one counter bank each), a hardened matcher partition
and an 80-pad ring, and runs at 137.5 MHz at the slow corner.

![Chip](runs/layout_chip_placed.png)

The specification is in doc/plan.rst (units, slot timing, floorplan, clocks,
power) and doc/interface.rst (pins, frames, registers, resets). The design
review and the test that covers each finding are in doc/design_review.rst.

## Targets and results

Sign-off figures are `signoff run`'s, at the slow corner with its extraction
at maximum RC for setup and the fast corner at minimum RC for hold.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput: one voted schedule per slot | 32.0 core cycles | 32.0 (`bench_slot_cycles`) | B1, F1 |
| latency, mark at the pins to first configuration beat | 64 core cycles | 62 (bench); 61.6 (card, phases swept) | B1, K1, F1 |
| core clock 137.5 MHz, matcher, routed, every mode and corner | no negative slack | setup -0.259 ns at the slow corner (52 endpoints); hold +0.058 ns | M12 |
| core clock 137.5 MHz, chip, routed | no negative slack | not measured: the chip is not routed yet | C9 |
| clock insertion / skew, both levels | 3.5 ns / 0.6 ns | not measured on the chip; a leaf of the matcher's own tree is 2.07 ns from its clk port at the slow corner | M9 |
| hold buffers | under 8% of cell area | not measured on a routed chip; C9 added 1,307 hold buffers and 47 pad delay cells before routing | C9 |
| static IR drop | 2% top, 1% matcher | matcher within 1% (`ir` passes); chip not measured | M12 |
| outline aspect, starting utilization | 1.0 to 1.2, 52% | 1.071, 51.9% of both levels' cells and the SRAMs (`check-outline-placed`); die 2646 x 2470 um, core 1945.92 x 1769.04 um | C9, T2 |
| matcher outline | at most 52% | 40.0%, core 1277.28 x 805.14 um, die 1292.64 x 820.26 um | M9 |
| north-east keep-out, 300 um | no cells, no signal wires | no rows, no cells (placed, `check-outline-placed`); wires not measured | C9, T2 |
| scan | six chains, pa_data to gnt_data through the matcher | 1,459 to 1,461 flops a chain, flush passes on the placed chip with the routed matcher | S1, M12 |
| pad ring | 80 pads, 20 a side | 56 signal + 24 supply, 20 a side | C9 |
| size | about 32,000 cells | 59,347 logic cells at 4 classes (27,480 matcher + 31,867 top) | sizing.rst |
| coverage | 90% of lines and branches | 99.8% lines, 97.8% branches | V2 |
| mutants | 85% of 30 and 70% of 20 | chip 22 of 30 (73%), 19 of 20; matcher passes | U2, M12 |
| sign-off, matcher (`signoff run signoff/match.toml`, whole) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack, electrical and gatesim fail, all in signoff/pending | M12 |
| sign-off, chip (`signoff run signoff/chip.toml`) | SIGNOFF PASS | not run: no routed chip yet | C9 |

## Status

RTL freeze: the RTL of commit 76f4d1a, unchanged since, is frozen. A change
to rtl/ now needs a reason from a report, a review or a failing test, named in
its commit. The full pass at both levels made no RTL change necessary.

The matcher is routed, has been through two timing ECO rounds and a whole
`signoff run`, and misses setup by 0.259 ns, one capacitance limit and the
gate-level bench from one random start. The chip is placed with its clock
tree and hold repair, but its global route ends with 3,969 overflows over the
north inner SRAM strip, and the stage's antenna repair was still running at
this stop, before detailed routing, so no chip GDS,
seal ring and fill, flat timing or chip sign-off run exists yet. The design
is not signed off. Every miss stands in signoff/pending with its figure and run.

Open:
- Matcher setup, -0.259 ns over 52 endpoints of the accept cycle (M12). The
  flow's estimates read its long nets about 0.9 ns faster than sign-off's
  extraction, and each ECO round closes part of the gap.
- Gate-level bench from the second random start: configuration data between
  frames 118 to 176 ns after start, at both netlists of the matcher (M12). Not
  diagnosed.
- Chip: routing (3,969 global-route overflows, C9), then its GDS, seal ring
  and fill, hand-off views and pad list from the final layout, the whole
  `signoff run signoff/chip.toml`, and the own checks that read the routed
  chip (flat timing, insertion and skew, hold-buffer area, keep-out wires,
  TopMetal2 spacing, current density, chip scan flush).
- `make signoff` and `make handoff` have not been run end to end; the chip's
  seal ring and fill (scripts/chip_finish.py) ran on a small test design only.
- Mutants: 22 of 30 caught over all modules at the chip (bar 26).
- Size: the design is about 1.85 times the planned 32,000 cells even at the
  smallest accepted class count (runs/sizing.rst).
- The two-live-copies rule of the design review (S4) is not built.
- Weaknesses listed in doc/design_review.rst.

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
