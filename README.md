# Katun-SCH

Katun-SCH is the replicated crossbar scheduler of a bit-sliced router fabric
card, built in IHP SG13G2 from RTL to GDS. Three copies on a card see the same
requests, each computes a 16x16 schedule for every slot of 32 core cycles,
they exchange their schedules over a shared grant bus, and each drives the
per-output majority onto the configuration bus to the crossbar slices. The chip
holds eight two-port SRAMs (one counter bank each), a hardened matcher partition
and an 80-pad ring, and runs at 137.5 MHz at the slow corner.

![Chip](runs/layout_chip_routed.png)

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
| core clock 137.5 MHz, chip, routed | no negative slack | setup -8.208 ns over 4,233 endpoints at the slow corner, hold -0.394 ns (func, fast) and -1.851 ns (shift, slow), flat with the matcher's netlist (`timing-flat`); sign-off's own figures in signoff/pending | C11, T3 |
| clock insertion / skew, both levels | 3.5 ns / 0.6 ns | clk 4.233 ns / 2.295 ns at the slow corner, divided clocks up to 6.02 ns (`timing-clock`) | C11 |
| hold buffers | under 8% of cell area | 1.42%: 1,110 hold buffers of both levels (`timing-hold`) | C11 |
| static IR drop | 2% top, 1% matcher | both within their limits (`ir` passes at each level) | M12, C11 |
| outline aspect, starting utilization | 1.0 to 1.2, 52% | 1.015, 51.2% of both levels' cells and the SRAMs (`check-outline`); die 2586 x 2549 um, core 1885.92 x 1848.42 um | C11 |
| matcher outline | at most 52% | 40.0%, core 1277.28 x 805.14 um, die 1292.64 x 820.26 um | M9 |
| north-east keep-out, 300 um | no cells, no signal wires | no rows, no cells, none of 41,693 routed signal nets (`check-outline`) | C11 |
| scan | six chains, pa_data to gnt_data through the matcher | 1,459 to 1,461 flops a chain, flush passes on the routed chip with the routed matcher | S2 |
| pad ring | 80 pads, 20 a side | 56 signal + 24 supply, 20 a side | C11 |
| size | about 32,000 cells | 59,347 logic cells at 4 classes (27,480 matcher + 31,867 top) | sizing.rst |
| coverage | 90% of lines and branches | 99.8% lines, 97.8% branches | V2 |
| mutants | 85% of 30 and 70% of 20 | chip 22 of 30 (73%), 19 of 20; matcher passes | U2, M12 |
| sign-off, matcher (`signoff run signoff/match.toml`, whole) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack, electrical and gatesim fail, all in signoff/pending | M12 |
| sign-off, chip (`signoff run signoff/chip.toml`, whole, func and shift) | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass (LVS among them); drc fails on density rules only, and gatesim, equiv, rtl, crossings, routing, slack, clocks, electrical, sdc and levels fail, mutants open; all in signoff/pending | C11 |
| signal routing | Metal1 to Metal5 | no signal wire outside Metal1 to Metal5 (`check-outline`); sign-off's routing check counts the ports on the bond pads (tool row) | C11 |

## Status

RTL freeze: the RTL of commit 76f4d1a is frozen. A change to rtl/ now needs a
reason from a report, a review or a failing test, named in its commit. The
changes since are commit ed204b8, for the gate-level bench misses (run G2):
the matcher's clock gates open in reset and the transmitters' own reset, and
commit f79988f, for the review of the clock structure: the forwarded clocks
come from clock gates rather than divider registers. The layouts of M12 and
C11 predate both.

The matcher is routed, has been through two timing ECO rounds and a whole
`signoff run`, and misses setup by 0.259 ns, one capacitance limit and the
gate-level bench from one random start (M12). The chip is routed, streamed
with the matcher's and the SRAMs' GDS, sealed and filled (C11), and has been
through a whole `signoff run signoff/chip.toml` in both modes at all three
corners (SIGNOFF FAIL, 18 checks pass, LVS among them; runs/chip_c11_signoff.txt);
it is far from closed. The design is not signed off. Every miss of
that run stands in signoff/pending with its figure and cause.

Open, chip (C11 unless named):
- Setup: -8.208 ns over 4,233 endpoints at the slow corner in flat timing.
  The flow repaired the design on placement's estimates and left the repair
  at global route out, and many bank nets detour round the SRAM strips, since
  the placer puts the banks' address and enable drivers in the band beside
  the matcher. Slew and capacitance limits fail at 581 and 150 pins, the core
  reset's tree misses recovery by 2.329 ns. The flow repairs at global route
  again (C12: -0.780 ns on the global route's estimates, after 96 of 960
  failing endpoints; its detailed route had not ended at this stop).
- Clock tree: clk insertion 4.233 ns and skew 2.295 ns at the slow corner,
  divided clocks at up to 6.02 ns; 78 clock nets span over 500 um, with leaf
  buffers in the north band and their sinks across the matcher; 14 clock pins
  over the 150 ps slew limit at the typical corner. The placed trunk and the
  gated forwarded clocks meet both limits on placement estimates in both
  modes at every corner (run T7: 3.247 ns and 0.442 ns at the slow corner),
  not yet routed.
- Hold: -0.470 ns in shift on the banks' scan links (fast, C11), and with
  the budgets counted from the pins (C11b): -0.350 ns at the request capture
  flops (func, slow), -1.845 ns from the pb_data pins to their capture flops
  and removal -0.820 ns from rst_n (shift, slow).
- DRC: only density rules fail (global Activ, GatPoly and Metal2, and the
  800 um windows of Metal1 to Metal5 over the matcher, which has no metal
  fill); no spacing, width or enclosure rule fails.
- Gate-level bench: the final netlist failed from every random start (mark
  0's grant frame), the synthesized one from the second. The matcher's
  status rows kept their random start behind a closed clock gate (run G2);
  after the RTL change the new synthesized netlist passes from every start
  (G3), and the final one waits for the next routed build.
- Sign-off's routing check counts the port pins on the bond pads (TopMetal2)
  as signal nets above Metal5; a tool row in signoff/pending, with the
  outline check's signal-layer part standing in (no signal wire outside
  Metal1 to Metal5).
- Constraints and configuration changed after C11 (port budgets from the
  pins, scan paths bounded in mission mode, [[crossing]] entries) have been
  through crossings, sdc, constrained, exceptions and slack on C11's layout
  (C11b: the first four pass), not through a whole run.

Open, matcher (M12):
- Setup, -0.259 ns over 52 endpoints of the accept cycle. The flow's
  estimates read its long nets about 0.9 ns faster than sign-off's
  extraction, and each ECO round closes part of the gap.
- One 300.9 fF pin against 300 fF.
- Gate-level bench from the second random start: the configuration
  transmitter's flops on the divided clock kept their random start through
  reset (run G1). After the RTL change the new synthesized netlist passes
  from every start (G3); the final one needs the matcher routed again.

Open, both:
- `make signoff` and `make handoff` have not been run end to end.
- Mutants: 22 of 30 caught over all modules at the chip (bar 26).
- Size: the design is about 1.85 times the planned 32,000 cells even at the
  smallest accepted class count (runs/sizing.rst).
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
| starting utilization, aspect ratio, keep-out, signal wires on Metal1 to Metal5 only, on the database | `check-outline` | `selftest-outline`: a cell and a wire moved into the keep-out; `selftest-signal-layers`: a TopMetal1 segment |
| keep-out on the GDS | `check-keepout-gds` | `selftest-keepout-gds` |
| TopMetal2 spacing (TM2.bR) | `check-tm2` | `selftest-tm2`: generated GDS with two close wide lines |
| DC current density from the IR run's current files | `check-current-density` | `selftest-current-density`: the currents times 1000 |
| floorplan, pin sides, macro orientation, chains, layers (CI) | `check-floorplan` | its cases in scripts/check_floorplan.py |

One sign-off item stands open as a tool row (reason starting 'tool:' in
signoff/pending): the chip's `routing:top_layer` counts the signal ports,
whose pins the pad ring places on the bond pads' TopMetal2, as nets above
Metal5. The signal-layer part of `check-outline` stands in for it: no signal
or clock net of the routed chip has a wire or via outside Metal1 to Metal5.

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
