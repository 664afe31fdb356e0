# Katun-SCH

Katun-SCH is the replicated crossbar scheduler of a bit-sliced router fabric
card, built in IHP SG13G2 from RTL to GDS. Three copies on a card see the same
requests, each computes a 16x16 schedule for every slot of 32 core cycles,
they exchange their schedules over a shared grant bus, and each drives the
per-output majority onto the configuration bus to the crossbar slices. The chip
holds eight two-port SRAMs (one counter bank each), a hardened matcher partition
and an 80-pad ring, and is built for 137.5 MHz at the slow corner.

![Chip C34, the last routed layout](runs/layout_chip_c34.png)

The specification is in doc/plan.rst (units, slot timing, floorplan, clocks,
power) and doc/interface.rst (pins, frames, registers, resets). The design
review and the test that covers each finding are in doc/design_review.rst.

## Targets and results

Sign-off figures are `signoff run`'s, at the slow corner with its extraction
at maximum RC for setup and the fast corner at minimum RC for hold. The
present RTL (commit d1ae76b on) has no finished layout: its build C36 is
placed and globally routed (runs/chip_c36.rst). The chip rows therefore give
the last finished layouts. C34 is the layout of the RTL of commit 0391043,
and C34p is sign-off's checks on it after the pin stage (runs/chip_c34.rst).
C31 is the last layout with a whole run (C31w, `make signoff` on commit
40dcf18), of the RTL of commit c12a4e9 (runs/chip_c31.rst; excerpts in
runs/chip_c31_signoff.txt). C31 carries the two-copy faults F4 and F5 and
the late grant frames of F1 and F2; C34 carries the requests left out of
their slot under F1 and F2 and misses setup. M32 is the matcher's whole run;
the matcher's RTL is the same in all of them. C30 and C15 are builds of
earlier RTL.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput: one voted schedule per slot | 32.0 core cycles | 32.0 (`bench_slot_cycles`) | C15, M18 |
| latency, mark at the pins to first configuration beat | 64 core cycles | 63 (bench, 62.49 at the pins); 62.1 (card, phases swept) | B9, K11 |
| core clock 137.5 MHz, matcher, routed, every mode and corner | no negative slack | setup +0.039 ns, hold +0.034 ns, no capacitance, slew or fanout miss, gate-level bench passes from every start | M32 |
| core clock 137.5 MHz, chip, routed | no negative slack | present RTL: no routed layout (C36: global route estimate -0.51 ns). C34p (RTL of commit 0391043): setup -0.170 ns (func, slow; six paths from `banks_ready`, pending row), hold +0.045 ns (fast); slew, capacitance and fanout met. C31w: met in func and shift at every corner, setup +0.077 ns, hold +0.0077 ns; flat timing with the matcher's netlist and extraction (`timing-flat`) setup +0.023 ns, hold +0.008 ns | C36, C34p, C31w |
| clock insertion / skew, both levels | 3.5 ns / 0.6 ns | sign-off's extraction of both levels (`timing-clock` passes, run on C31w's extraction before the tally reached it): insertion 2.996 ns at slow, 1.926 typical, 1.328 fast; skew 0.412 / 0.279 / 0.215 ns, the same in func and in shift. C30: 3.097 ns, skew 0.435 ns. C15: 3.773 ns / 0.854 ns | C31, C30, C15 |
| hold buffers | under 8% of cell area | 0.65%, 606 buffers over both levels (`timing-hold`) | C31 |
| static IR drop | 2% top, 1% matcher | chip 0.83% on VDD (9.92 mV) and 0.62% on VSS (7.43 mV), fed at its pads; matcher 0.09%, fed at its 62 edge stubs (`ir` passes at each level) | C31w, M19 |
| outline: die area goal, aspect, starting utilization | 6.62 mm2, 1.0 to 1.2, 52% | C36 (present RTL, floorplan generator): die 2649 x 2515 um (6.6622 mm2), aspect 1.053, core 1948.32 x 1814.40 um at 52.0%; misses the die goal (pending row). C34 and C35: 7.0118 mm2 (sign-off's placement figures); C31: 6.6974 mm2 | C36, C34p, C35, C31w |
| matcher outline | at most 52% | 40.0%, core 1333.44 x 771.12 um, die 1348.8 x 786.24 um | M13, M18 |
| north-east keep-out, 300 um | no cells, no signal wires | no cells, none of 49,296 routed signal nets, no shape in the GDS (`check-outline`, `check-keepout-gds`) | C31 |
| scan | six chains, pa_data to gnt_data through the matcher | four chains of 1,571 flops and two of 1,570, each pad straight into the matcher's scan_in; flush passes on the final netlists (`scan-final`) | C31, M27 |
| pad ring | 80 pads, 20 a side | 56 signal + 24 supply, 20 a side | C15 |
| size | about 32,000 cells | 64,423 logic cells at 4 classes (27,603 matcher + 36,820 top) | C36, sizing.rst |
| coverage | 90% of lines and branches | chip 99.85% lines, 98.72% branches on the present RTL; passes at each level | B20, M30 |
| mutants | 85% of 30 and 70% of 20 | chip 27 of 30 and 17 of 20 on the present RTL (C31w: 27 of 30 and 17 of 20 on C31's); matcher passes | B20, M30 |
| sign-off, matcher (whole) | SIGNOFF PASS | SIGNOFF PASS, 28 checks, rebuilt from an empty build folder on the present RTL (setup +0.039 ns, hold +0.034 ns, 21.9 mW) | M32, M31 |
| sign-off, chip (whole, func and shift) | SIGNOFF PASS | not run on the present RTL, which has no routed layout. C34p (RTL of commit 0391043) passes placement, antenna, parasitics, electrical, corners, clocks and routing and misses setup (pending row). C31 (RTL of commit c12a4e9): SIGNOFF OPEN, 30 checks pass, DRC (4,755 s) and LVS among them; the die area goal is the one open item (pending row). Excerpt in runs/chip_c31_signoff.txt | C34p, C31w |
| signal routing | Metal1 to Metal5 | sign-off's routing check passes (C34p); no signal wire outside Metal1 to Metal5 (`check-outline`, C31) | C34p, C31 |

## Status

The matcher is signed off: its whole run M32, built from an empty folder on
the present RTL, gives SIGNOFF PASS with 28 checks (setup +0.039 ns, hold
+0.034 ns, 21.9 mW; runs/chip_c35.rst), the figures of M31.

The chip is not signed off on the present RTL. Its build C36 gives a die
of 2649 x 2515 um (6.6622 mm2) at 52.0% and a global route without
overflow, whose setup estimate is -0.51 ns on the voter's preferred-vector
compares. Its detailed route did not converge and was stopped in its fourth
pass with 30,752 violations, where C35's had 2,507 after its fourth. The
east column beside the matcher is 423 um wide against C34's 520 um, and
next to the matcher C36's placed cells fill 48 to 99% of the free area of
100 um tiles, against 41 to 95% on C35 (runs/chip_c36.rst). No ECO or
sign-off check has run on C36, so it is not known whether keeping
`running` apart meets the setup that C34 missed. The last finished layouts
are C34, whose checks after the pin stage (C34p: placement, antenna,
parasitics, electrical, corners, clocks, routing and slack) pass but setup
(-0.170 ns at slow in func, from the merged `banks_ready` to the request
FIFO's pop), and C31 (C31w), which passes every check but its die area
goal. signoff/pending lists both open items. runs/signoff.csv holds the
area figures of sign-off's placement check on C35, C34 built again
(`--record`); its other chip figures are C31's.

The present RTL mends F1 and F2 of the design review. A counter bank issues
every increment in the cycle it arrives and takes an operation only in a
cycle without one, issuing it at once, and it takes none from a mark's pop
until the cycle after `loc_start`. The voter's operations wait in a queue
of 8 in front of each bank, and a software queue command in the core's
command register. Every request up to the pop is then in its slot's
snapshot, and `loc_start` comes at the pop + 4 without waiting for any bank.
Card tests T4, T5 and T6 pass and run in `card-short` (run K18). An
operation that its bank has not taken by a pop goes into the next slot's
snapshot (interface specification, Slots and schedules), so a losing copy
can lose again for a slot or more. Card test RR4.23, a marked undo behind a
burst of sixteen requests for its bank, then misses the rejoin bound of one
slot where it runs after RR3 (4 slots, K18). It is kept failing in `make -f
tests/card/card.mk card-open`, which CI runs and which passes only while
RR4.23 still fails on that check alone.

The two-copy faults F4 and F5 are mended. Under the two-copy rule a vector
that offers again a cell that the vote before connected gives way to one
that does not, and the counts decide otherwise, so no cell is connected
twice and a copy with a backlog is followed (card tests S6, S7 and S8,
voter unit bench). F3 is mended (S5). On the present RTL the bench,
coverage and mutants pass (B20: 27 of 30 and 17 of 20 mutants caught),
card-short passes 446 checks and RR3 with RR4 35 of 36 (K18), and the bank
unit bench passes 143,444.

### Design measures

What the RTL does for timing and for the review's findings, with the run
that shows it:

- The matcher's clock gates open during reset, and the transmitters have a
  reset of their own, held until the divided clock has run (run G2).
- Two live copies that disagree adopt one whole vector (design review S4):
  the gone peer is read from flag 0 of both grant frames, and the vector
  with more connections wins, then the lower one.
- Chained marks and pointer moves come only from the copy's own first
  iteration (card test R4, runs K5 and K6). The marked class query waits
  until every bank that took a marked undo reports `ops_idle`, and those
  banks' local decrements wait for the query (design review RR4, run K10).
  Each peer window is reset with its receiver. RR1, RR2, RR3 and RR5 are
  stated in the specification as built, with card tests (runs K10, U7).
- The forwarded clocks come from clock gates opened on alternate cycles, so
  no divider register is a clock sink.
- Each bank's read data, its BIST port and the SPI queue command to it are
  registered in the bank's channel, so the wires between the banks and the
  SPI registers and BIST controller run register to register.
- The voter's operation inputs are registered from their next state (proved
  equal under the condition that the card test watches, run B9).
- The grant and configuration pins are held by latches that open half a clk
  period after their forwarded clock rises, which takes the pins' hold away
  from the clock edge (run L1). The grant pins change up to 8.75 ns after
  gnt_clk by their own output budget, so the peer inputs are timed for
  changes up to 8.95 ns after their clock (that budget and 0.2 ns of board
  skew). The measured windows of each link are in the pad list.
- Each bank keeps its own copy of the popped request, loaded from the
  request FIFO's next entry on the edge that loads `rx_valid`, so the wires
  from the receiver to the banks end in flops.
- The voter reads the banks closed to local decrements from `marked_wait`
  and `ops_idle` alone, and its undo loads from two registers that hold
  `|mark` and `|undo_now` (k-induction against the voter without them, run
  Q1). The OR of `undo_now` is split at its register, four bits to a flop
  (run C24).
- Each bank's increment gate has its own copy of `counting`, loaded with its
  next state in the bank's region, and the BIST keeps a copy of its expected
  value beside each bank (proved equal by induction, `make slot-ctrl-equiv`,
  `make mbist-equiv`).
- `loc_start` waits for no bank, so no bank flag crosses the die to it.
  The slot sequencer's `running` is kept apart from the register of the same
  next state beside the SPI read return (`banks_ready`), with which synthesis
  had merged it south of the matcher (C34p).
- A bank takes an operation from the queue in front of it only in a cycle
  without an increment, so the queue's head feeds the SRAM address directly,
  and a write reads its count from the core's command register in its
  correct stage, where the bank kept a copy before.
- The banks' copies of the increment address load every cycle, each in a
  process of its own with the keep, and only the request flop beside them
  decodes the entry; a bank reads `inc_addr` only with `inc_valid` (B16).

### Flow measures

- Floorplan: every SRAM faces away from the core edge; placement regions
  keep each bank's logic in front of its SRAM and the east logic and the SPI
  registers east of the matcher; the generator sizes the core at 52.0%
  (runs/chip_c13_regions.rst, runs/chip_c15.rst).
- Power grid: the stacked vias from the Metal1 rails to the TopMetal1 straps
  are four cuts across, so their pads close 6% of the vertical tracks on
  Metal2 and Metal4, against 22% with the strap's fourteen (run C27). The matcher has TopMetal2 straps at the
  chip's pitch, its own fill and its supply pins as stubs at its west and
  east edges; the chip's straps end on them (M19, C18).
- Clock: a trunk forked at a root in the middle of the west side, an express
  line with 600 um stages to every region east of the matcher, clock regions
  of at most 600 sinks, taps on the latest trunk buffer within 400 um, each
  clock gate's buffer put back beside its gate, buffers over fanout 8 given a
  level below them, and the tree balanced on the matcher's insertion of
  1.625 ns (runs T4 to T7, C17, C20, T9).
- Reset nets over 64 flops are placed buffer trees with a repeater on every
  edge over 400 um, and the matcher's reset pin has a repeater chain of its
  own round the block (C15). Hold is repaired in four sessions, func and
  shift at the slow and the fast corner, with the fast derate and only the
  shortest delay cell at fast (H2).
- Wire RC is fitted to sign-off's extraction at every estimate. The repairs
  aim at a slew of 1.0 ns and keep 20% below each capacitance limit, and the
  repair at global route aims 0.3 ns past zero, since the estimates read
  about 0.6 ns better than sign-off's extraction (runs/chip_c22_c24.rst).
- Global routing runs 30 congestion passes and keeps no reserve on Metal4
  and Metal5 (runs W1, W2, C25). The stage fails on any overflow that it or
  its repairs leave (`check-global-route-cases`). Antennas are repaired at
  global route with the ratio held 30% under the rule's, and the ECO's
  route step repairs what the check after the detailed route finds (C26).
- The ECO (`chip-eco`, flow/chip/eco.tcl) runs four rounds, each on
  sign-off's extraction of the last. A round levels the tree's branches
  again on the extraction (flow/chip/eco_clock.tcl), moves a logic cell
  beside its path neighbours when both lie across the matcher, puts
  repeaters along two-pin nets round the matcher and on wires over 800 um
  (flow/chip/eco_detour.tcl), sizes before it buffers and aims 0.2 ns past
  zero, takes out a rebuffer cell that feeds only another, repairs hold in
  func and shift, locks the cells that it leaves alone while it legalizes,
  routes every net whose pins moved afresh and stops on a route that ends
  with violations (runs E7 to E18).
- The pin stage (`chip-eco-pins`, flow/chip/eco_pins.tcl) starts from the
  ECO's result and takes the layout's own list (`ECO_PINS_LIST`): buffers
  beside named pins and drivers and repeaters at named places, each from
  sign-off's report after the ECO, then the ECO's route step. The present
  RTL's layout has no list yet, and the stage stops without one. The lists
  of C31 (flow/chip/eco_pins_c31.tcl) and C34 (flow/chip/eco_pins_c34.tcl)
  stay outside the build; they run at commits 40dcf18 and 4340cae.
- The chip's fill tiles lie on one raster from the origin, on the kit's 5 nm
  grid (DR2), and reach every global density; the matcher carries its own
  metal fill and runs the density rules at its level (M13 to M18).
- Scan chains start at the matcher, as the RTL connects them (S3), and
  `test_mode` has a receiver at its pad whose nets are repaired with its
  case analysis lifted (C22).

Open:

- Operations that a bank has not taken by a pop count from the next slot
  (above). Status bits for a slot's requests without a read of their own
  would let the bank serve a vote's six operations and up to seven requests
  in the nine cycles before the pop; it is likely to reach into the
  matcher's status matrix. Card test RR4.23 fails on it (`card-open`).
- A routed layout of the present RTL. C36's detailed route did not
  converge in the east column beside the matcher, which the die at 52%
  leaves 423 um wide for the voter, the receivers, the transmitters and the
  SPI registers (runs/chip_c36.rst). The next build must give that region
  more room and be judged by its density at global placement. A trial
  with the matcher 48 um further west (C36m, not routed) globally routed
  with +0.29 ns of setup estimate and the tiles beside the matcher at 90%
  at most.
- Setup at slow in func: C34 missed by 0.170 ns on six paths from the merged
  `banks_ready` to the request FIFO's pop (C34p, pending row). The present
  RTL keeps the slot sequencer's `running` apart, and no layout shows yet
  whether that meets the paths.
- The chip's whole sign-off run on the present RTL: no check that needs a
  layout has run on it.
- Die area: 6.6622 mm2 at 52% (C36's floorplan) against the goal of
  6.62 mm2 (pending row).
- The ECO's hold and slew repair estimates a net again before it repairs, so
  its rounds can leave a few pins just over a limit. The stage
  `chip-eco-pins` mends them by name with the layout's own list, written
  from that layout's sign-off after the ECO, so a change that moves the
  layout needs a new list.
- Mutants that survive in the chip's draw (B19: 2 of 30 and 3 of 20): two
  registers never reset, the matcher's `loc_first` loaded one cycle early,
  and two in the queue command's `q_done` and `q_reading` when the banks
  leave ready, which no input sequence found so far makes visible at a pin
  (runs B18, B19).
- flow/chip/eco_clock.tcl repeats the delay insertion of
  flow/chip/clock_balance.tcl (`duplicates` lists it); one procedure can
  serve both at the next change that rebuilds the chip from its tree.
- The wire RC script overwrites the variable `corner` of any script that
  sources it, so fast sessions time wires at the slow RC; it also feeds the
  matcher's stages and is left for a change that rebuilds both levels. The
  chip's ECO keeps its corner under another name and scales its estimate to
  the fast corner itself (run E9).
- Global placement diverged (GPL-0305) with the matcher moved 74 um west to
  widen the east column (runs C25a to C25c); the cause is not known.
- The clock tree script keeps the last buffer of a trunk leg that no tap
  takes, so a trunk buffer (buf_16) can drive no load (three on the trees
  of C26, C27 and C30).
- RR2 is stated rather than fixed: keeping slot n's class snapshot until its
  vote would add about 1,000 flops to the matcher and needs a review of its
  own.
- The matcher's clock tree puts its registers 1.625 ns behind its pin at
  slow (T9); flattening it needs a new tree, route and ECO.
- The findings of the clock review and the weaknesses listed in
  doc/design_review.rst.
- Size: 64,423 logic cells (36,820 top and 27,603 matcher, C36's
  floorplan), about 2.2 times the planned 32,000 at the smallest accepted
  class count (runs/sizing.rst gives the reasons).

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
| the same on the final netlists of both levels, with the kit's cell models | `xprop-final` | `xprop-final-bad`: the chip netlist with the alarm flops' resets tied off |
| each reset in each clk cycle of the crossings with the other domains' counts exact, and resets at random, from zeros, sign-off's random starts, all ones and seeds 4 to 12 (runs reset_cross and reset_random) | `bench-resets` | `bench-resets-bad`: nine copies of the RTL with one reset fault each, tests/cases/resets |
| latency and throughput from the bench's FIGURE lines, and the card test | `figures` | `figures-bad`: six bad logs in tests/cases/figures |
| card test RR4.23 still fails on its rejoin check and on nothing else | `card-open` (CI) | `card-open-bad`: three stand-in simulations in tests/cases/card_open |
| flat timing of the chip with the matcher's netlist and parasitics, every mode and corner | `timing-flat` | `timing-cases`: a small design with failing paths and a missing SPEF |
| clock insertion (3.5 ns) and skew (0.6 ns) over both levels | `timing-clock` | `timing-cases` |
| hold buffers under 8% of cell area | `timing-hold` | `timing-cases` |
| clock-path slew, where an SDC sets `set_max_transition -clock_path` | `timing-slew` | `timing-cases`; no SDC sets the limit, so it reports N/A |
| starting utilization, aspect ratio, keep-out, signal wires on Metal1 to Metal5 only, on the database | `check-outline` | `selftest-outline`: a cell and a wire moved into the keep-out; `selftest-signal-layers`: a TopMetal1 segment |
| keep-out on the GDS | `check-keepout-gds` | `selftest-keepout-gds` |
| TopMetal2 spacing (TM2.bR) | `check-tm2` | `selftest-tm2`: generated GDS with two close wide lines |
| DC current density from the IR run's current files | `check-current-density` | `selftest-current-density`: the currents times 1000 |
| DRC density on the finished chip, with the kit's density rules | `check-density` | `selftest-density`: the unfilled sealed GDS |
| every IR resistor matched to a database shape | `check-current-density` | `selftest-current-unmatched`: one piece moved off the grid |
| hand-off views read back (GDS, LEF, Liberty, SPEF, SDC) | `handoff` | `handoff-selftest`: bad views in tests/cases/handoff |
| inputs held still through the shift | `scan-held` | the flush with a moved pin (`+move_held`) |
| floorplan, pin sides, macro orientation, chains, layers (CI) | `check-floorplan` | its cases in scripts/check_floorplan.py |
| no overflow left by the chip's global route and its repairs, before detailed routing (a step of `chip-grt`) | `check-global-route-cases` (CI) | tests/cases/grt: C24's and C20's logs, a cut and an unreadable table |

The chip's signal ports sit on the Metal5 strip of their pad cells' `pad`
pins (flow/chip/pad_pins.tcl), with the bond pads unchanged on TopMetal2.
C15 was built with the ports on the bond pads, which sign-off's
`routing:top_layer` counts as nets above Metal5. On a copy of C15 with the
ports moved, routing passes and LVS finds no port fault (run P3).

## Test command

    make ci

`.ci/run` installs the packages it needs and calls this command. It runs the
model tests, the vector check, the unit benches, the sign-off bench with
coverage and mutants on each level (`signoff run --only
lock,design,bench,coverage,mutants` on the chip, then on the matcher, each
with FLOW_THREADS jobs), the figures check with the short card test, the
the failing card test RR4.23 (`card-open`), the four-state simulation, the matcher flow through global placement with its
gate, the scan flush of the matcher's placed chains and of the broken copies,
`signoff run --early` on both levels and the floorplan check.

## Build and sign-off

`make signoff` rebuilds both levels from a clean checkout into build/ and
judges them. The matcher goes through synthesis, floorplan, placement, clock
tree, routing, finish, its two ECO rounds and its three timing views (stages
`match-synth` to `match-abstract`). The chip follows with synthesis, floorplan,
placement, clock tree, the four hold sessions, global and detailed routing,
finish, its four ECO rounds (87 minutes on 8 threads, run E18), the pin
stage with the layout's list (about 15 minutes) and the seal ring and fill
(`chip-synth` to `chip-finish`).
Then `signoff run` judges each level (`signoff-match`, `signoff-chip`, in
build/signoff/match and build/signoff/chip), every check in the table above
runs, and a tally ends the run. A build stage that fails stops the build, and
the tally still reports what it can. The whole run takes several hours on 8
threads. On the present RTL the build does not get past detailed routing
(C36), and the pin stage has no list for its layout, so `make signoff` stops
in the chip's build and cannot pass.

Every stage runs through scripts/stage.py. It skips a stage whose stamp in
build/stages holds the same key, which is a hash of the stage's commands, of
the variables set on make's command line, of the committed files listed with
it in the makefiles, and of the keys of the stages before it.
An input written PATH:KEY,KEY keys on those entries of a JSON file alone, so
the ECO stages follow the design files' top, platform, macros and flow
entries and not their bench lists. File dates play no part, so a stopped run
carries on when `make signoff` is
invoked again in the same way, also from a new checkout of the same commit
with build/ kept. A changed input runs its stage again, and every stage after
it. A file that a stage starts to read must be added to its list. A sign-off
run that reached its verdict counts as finished whatever the verdict, and a
check is stamped only when it passes. Removing a stage's stamp makes it run
again with the same key.

`make NAME` runs one stage by hand, and runs or skips every stage before it
first. FLOW_THREADS (default 8) sets the threads of every flow tool and the
jobs of every sign-off run. Any variable on make's command line enters every
key, even FLOW_THREADS=8, so the sign-off build is always invoked without
one. Each run or skip is appended to
build/signoff_record.tsv with its key, the commit and whether the tree had
changes, and `make signoff-record` writes the latest invocation's stages to
runs/signoff_record.txt.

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
