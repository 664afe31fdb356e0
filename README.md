# Katun-SCH

Katun-SCH is the replicated crossbar scheduler of a bit-sliced router fabric
card, built in IHP SG13G2 from RTL to GDS. Three copies on a card see the same
requests, each computes a 16x16 schedule for every slot of 32 core cycles,
they exchange their schedules over a shared grant bus, and each drives the
per-output majority onto the configuration bus to the crossbar slices. The chip
holds eight two-port SRAMs (one counter bank each), a hardened matcher partition
and an 80-pad ring, and runs at 137.5 MHz at the slow corner.

![Chip](runs/layout_chip_c31.png)

The specification is in doc/plan.rst (units, slot timing, floorplan, clocks,
power) and doc/interface.rst (pins, frames, registers, resets). The design
review and the test that covers each finding are in doc/design_review.rst.

## Targets and results

Sign-off figures are `signoff run`'s, at the slow corner with its extraction
at maximum RC for setup and the fast corner at minimum RC for hold. The
chip's figures below are of C31 (die 2663 x 2515 um), the last finished
layout, built from the RTL of commit c12a4e9 and laid out after its
four-round ECO (E15) and the stage that puts a cell beside the two SRAM
inputs that the ECO left over a limit (runs/chip_c31.rst). C31w is the
chip's whole `signoff run`, made by `make signoff` on commit 40dcf18. The
present RTL differs from C31's in the voter and the counter banks (Status,
below), and its layout C34 has no whole sign-off run (runs/chip_c34.rst). The
matcher's RTL is the same in both. M30 is the matcher's whole run on the
RTL of commit 21351ae, built from an empty folder, and gives the same
figures as M28, its run in C31's build. The present RTL differs from
21351ae's only in the order of the counter bank's declarations. Excerpts of C31w and M28 are in
runs/chip_c31_signoff.txt. C30 and C15 are builds of earlier RTL.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput: one voted schedule per slot | 32.0 core cycles | 32.0 (`bench_slot_cycles`) | C15, M18 |
| latency, mark at the pins to first configuration beat | 64 core cycles | 63 (bench, 62.49 at the pins); 62.1 (card, phases swept) | B9, K11 |
| core clock 137.5 MHz, matcher, routed, every mode and corner | no negative slack | setup +0.039 ns, hold +0.034 ns, no capacitance, slew or fanout miss, gate-level bench passes from every start | M24 |
| core clock 137.5 MHz, chip, routed | no negative slack | met in func and shift at every corner: setup +0.077 ns (func, slow), hold +0.0077 ns (fast, bank 0's SRAM data input behind its delay cell), 36 of 36 slack items; slew, capacitance and fanout met. Flat timing with the matcher's netlist and extraction (`timing-flat`, before the whole run): setup +0.023 ns, hold +0.008 ns. Before the ECO (C31s): setup -0.431 ns, hold -0.174 ns. C30 after its ECO: setup -0.592 ns | C31w, C31h, C31s, C30s |
| clock insertion / skew, both levels | 3.5 ns / 0.6 ns | sign-off's extraction of both levels (`timing-clock` passes, run on C31w's extraction before the tally reached it): insertion 2.996 ns at slow, 1.926 typical, 1.328 fast; skew 0.412 / 0.279 / 0.215 ns, the same in func and in shift. C30: 3.097 ns, skew 0.435 ns. C15: 3.773 ns / 0.854 ns | C31, C30, C15 |
| hold buffers | under 8% of cell area | 0.65%, 606 buffers over both levels (`timing-hold`) | C31 |
| static IR drop | 2% top, 1% matcher | chip 0.83% on VDD (9.92 mV) and 0.62% on VSS (7.43 mV), fed at its pads; matcher 0.09%, fed at its 62 edge stubs (`ir` passes at each level) | C31w, M19 |
| outline: die area goal, aspect, starting utilization | 6.62 mm2, 1.0 to 1.2, 52% | C31: die 2663 x 2515 um (sign-off's goals check 6.6974 mm2), aspect 1.059, core 1962.24 x 1814.40 um (`check-outline`: utilization 52.4%); misses the die goal (pending row). The present RTL's floorplan: die 2788 x 2515 um (7.012 mm2), aspect 1.109, core 2087.04 x 1814.40 um at 52.0%. C15: 6.511 mm2, 53.0% | C31w, C31, C33, C34p, C15 |
| matcher outline | at most 52% | 40.0%, core 1333.44 x 771.12 um, die 1348.8 x 786.24 um | M13, M18 |
| north-east keep-out, 300 um | no cells, no signal wires | no cells, none of 49,296 routed signal nets, no shape in the GDS (`check-outline`, `check-keepout-gds`) | C31 |
| scan | six chains, pa_data to gnt_data through the matcher | four chains of 1,571 flops and two of 1,570, each pad straight into the matcher's scan_in; flush passes on the final netlists (`scan-final`) | C31, M27 |
| pad ring | 80 pads, 20 a side | 56 signal + 24 supply, 20 a side | C15 |
| size | about 32,000 cells | 64,399 logic cells at 4 classes (27,603 matcher + 36,796 top) | C24, sizing.rst |
| coverage | 90% of lines and branches | chip 99.85% lines (1336 of 1338), 98.75% branches (553 of 560) on the present RTL; passes at each level | B19, M30 |
| mutants | 85% of 30 and 70% of 20 | chip 28 of 30 and 17 of 20 on the present RTL (C31w: 27 of 30 and 17 of 20 on C31's); matcher passes | B19, M30 |
| sign-off, matcher (whole) | SIGNOFF PASS | SIGNOFF PASS, 28 checks, rebuilt from an empty build folder on the RTL of commit 21351ae (setup +0.039 ns, hold +0.034 ns, 21.9 mW); the same in C31's build and before it | M30, M28, M27, M26, M24 |
| sign-off, chip (whole, func and shift) | SIGNOFF PASS | not run whole on the present RTL. Its layout C34 after the pin stage passes placement, antenna, parasitics, electrical, corners, clocks and routing, and misses setup by 0.170 ns on six paths from `banks_ready` (C34p, not a whole run). C31 (RTL of commit c12a4e9): SIGNOFF OPEN, 30 checks pass, DRC (4,755 s) and LVS among them; the die area goal is the one open item (pending row). Excerpt in runs/chip_c31_signoff.txt | C31w |
| signal routing | Metal1 to Metal5 | no signal wire outside Metal1 to Metal5 (`check-outline`), and sign-off's routing check passes | C31, C31w |

## Status

The matcher is signed off (M30, SIGNOFF PASS, on the RTL of commit
21351ae). The chip is not signed off on the present RTL. The last finished
layout, C31, is of the RTL of commit c12a4e9, and its whole run C31w passes
every check but the die area goal, which stands in signoff/pending, so its
verdict is SIGNOFF OPEN (runs/chip_c31.rst).

Two findings of the design review are open on the present RTL, F1 and F2.
Its banks issue repairs, local decrements and software queue commands ahead
of increments, and an increment that meets one waits in a 16-entry buffer.
The snapshot waits for the queued operations only. A request taken near a
mark's pop for a bank with queued operations can therefore reach the status
bits after the snapshot and be left out of its slot's schedule: behind a
`QCMD` granted the cycle before the pop (card test T4), and behind a vote's
undos and voted decrements at the shortest mark spacing (T5). A vote of six
operations for one bank holds `loc_start` to the pop + 5, so that slot's
grant frame leaves late (T6). These three tests fail and are kept in
`make -f tests/card/card.mk card-open`, which CI runs and which passes only
while each of them still fails. The frames of card tests T1, T2 and T3
leave 16 or 17 cycles after their pops.

The two-copy faults F4 and F5 are mended. Under the two-copy rule a vector
that offers again a cell that the vote before connected gives way to one
that does not, and the counts decide otherwise, so no cell is connected
twice and a copy with a backlog is followed (card tests S6, S7 and S8,
voter unit bench). F3 is mended as before (S5). On the RTL of 21351ae the
bench, coverage and mutants pass (B19: 28 of 30 and 17 of 20 mutants
caught), card-short passes 431 checks (K15) and the bank unit bench 178,359.
The bank buffers bring the top level from 36,556 logic cells (C31) to
42,740, and the floorplan at 52% to a die of 2788 x 2515 um (7.012 mm2,
C33), further from the die area goal.

The last finished layout, C31, is of the RTL of commit c12a4e9. It carries
the two-copy faults F4 and F5 and the late grant frames of F1 and F2, which
that RTL's banks sent where the present ones leave a request out.

C34, the layout of the present RTL built again from an empty folder on
eight threads, routed with no violation in 1 h 03 min and went through the
four-round ECO (E18) and the pin stage with its own list
(flow/chip/eco_pins_c34.tcl). Sign-off's checks on the result (C34p, not a
whole run) pass placement, antenna, parasitics, electrical, corners,
clocks and routing, hold is met (+0.045 ns), and setup misses by 0.170 ns on
six paths from `banks_ready` to the request FIFO's pop, which cross the
die round the matcher and want an RTL change (runs/chip_c34.rst, picture
runs/layout_chip_c34.png). C34 has no whole sign-off run, so the chip's
figures in the table stay C31's.

Before the present RTL: The matcher on the final RTL (M24) passes
every check of its whole sign-off run. The chip's last whole run (C15) missed
setup, recovery, hold, slew and capacitance and our own clock insertion and
skew check. On the RTL of C20 the chip routed clean, and a trial of its ECO
on sign-off's extraction left -0.36 ns on eight voter endpoints with hold met
at both corners. The flow and constraint fixes for C20's other misses and two
voter changes followed (runs C22 to C24, runs/chip_c22_c24.rst). C24's
global route overflowed in the east logic column, and C25 routed the same
placement with Metal4 and Metal5 at their whole capacity, but the flow's
antenna repair after its detailed route started the route over (run C25,
runs/chip_c25.rst). C26 repairs antennas at global route and leaves what
the router's check still finds to the ECO's route step. Its detailed route
ended with no violation after 28 passes in 2 h 17 min (C25: 3 h 42 min),
and the check after it found 73 nets with antenna violations. On sign-off's
extraction it read setup -1.46 ns, at the voter and at `gnt_data[4]`, whose
net went 4.4 mm round the matcher, and its ECO's reroute of 1,388 nets
overflowed into the pad ring and stopped (runs C26 and E5,
runs/chip_c26.rst). Both came from a shortage of vertical tracks in the east
column. C27 holds the grid's rail-to-strap via stacks to four cuts across,
which frees 16% of the vertical tracks on Metal2 and Metal4: its global
route takes 62 s with 5% less wire, and its estimate at the slow corner
alone reads +0.11 ns, with `gnt_data[4]` at +1.30 ns. It routed with no
violation in 9 passes and 47.5 minutes, and its ECO ended with no router or
antenna violation. Sign-off's slack, electrical, clocks and antenna checks
on the result (C27s, not a whole run) pass hold at every corner in both modes
(+0.027 ns at worst), clocks, recovery and the pin budgets, and miss setup
in func at slow by 1.418 ns on 106 voter endpoints, with one slew and one
capacitance pin over (run C27, runs/chip_c27.rst).
The ECO was then reworked on C27 (runs E7 to E9, runs/chip_c27_eco.rst). It
runs in three rounds, each on a fresh extraction of the routed chip; every
net that it changes reads the fitted estimate instead of no wire; its first
step levels the clock tree's branches again on the extraction; a cell on the
wrong side of the matcher moves across and two-pin nets round the matcher
get repeaters along their way round it. After it, sign-off's checks on the
result (C27u, not a whole run) pass electrical, clocks, antenna, routing,
power, IR and the logic checks, our clock check passes (skew 0.535 ns at
slow), and setup misses by 0.645 ns at the matcher's `loc_start`, whose
combinational cone spans the die and needs an RTL change, and by up to
0.32 ns on 18 more endpoints. The chip's fill now lies on the kit's 5 nm
grid, and DRC passes on E8's finished GDS (DR2).
C28 gives each bank's increment gate its own copy of `counting`, and its tree
is balanced on the matcher's true insertion of 1.625 ns, which our flat
session reads since it reads each SPEF once (run T9). After its three-round
ECO (E10), sign-off's checks on the result (C28s) pass 22 checks, hold is met
at every corner in both modes, our clock check passes with 0.399 ns of skew
at slow, and setup misses by 0.980 ns on 20 endpoints: the BIST compare,
where one flop feeds the compare beside every bank, the voter, and
`loc_start`, first from bank 3's idle flag through a gate tree that crossed
the matcher twice and after the ECO through the voter's busy. The RTL now
keeps these paths on one side of the matcher (trial C29t at global route,
runs/chip_c28.rst). The build on it, C29, routed with no violation, and its
first ECO (E11) ran away from zero through two faults of the ECO itself, a
chain of 22 rebuffers and a cell moved across the matcher away from its
other neighbours; both are mended, and the ECO E12 ended at -0.539 ns on
bank 1's increment address, whose load enable was decoded from the FIFO's
next entry (C29s; its reports went with the machine that held them,
runs/chip_c29.rst). C30 loads the increment addresses every cycle and was
built from an empty folder with the matcher M26 (SIGNOFF PASS again). After
its ECO E13, whose third round started at -0.23 ns, sign-off's checks on it
(C30s) miss setup by 0.592 ns on 5 endpoints and hold by 0.009 ns on one.
The worst path runs through the north idle join into `loc_start`, whose
nets the ECO's sessions could not annotate from the extraction (names in
the kept module not found), so the ECO sized it on its estimate
(runs/chip_c30.rst).
Every miss stands in signoff/pending with its figure and cause.

RTL changes since the freeze of commit 76f4d1a, each with its reason:

- The matcher's clock gates open during reset, and the transmitters get
  their own reset held until the divided clock has run (gate-level bench
  misses of C11 and M12, traced in run G2).
- Two live copies that disagree adopt one whole vector (design review S4),
  reworked after its review: the gone peer is read from flag 0 of both grant
  frames, and the vector with more connections wins, then the lower one.
- Repair rules for card test R4: chained marks and pointer moves only from
  the copy's own first iteration (runs K5, K6); the marked class query waits
  only for the marked undos, which go to the banks first (run B6); each peer
  window is reset with its receiver (bench run reset_peer).
- The marked class query waits until every bank that took a marked undo
  reports `ops_idle`, and those banks' local decrements wait for the query,
  since a burst of requests could hold the undo past it and lose a cell
  (design review RR4, run K10).
- The forwarded clocks come from clock gates opened on alternate cycles
  rather than from divider registers, which as clk sinks 1.4 ns ahead of
  the rest made the skew limit unreachable (review of the clock structure).

- Each bank's read data, its BIST port and the SPI queue command to it are
  registered in the bank's channel, so the wires between the banks and the
  SPI registers and BIST controller run register to register (C15: -2.844 ns
  at `q_rdata`; C17: -2.025 ns on the BIST address select). A queue read
  takes a cycle more and BIST 2,564 cycles; nothing changes at the pins.
- The voter's operation inputs are registered from their next state, which
  takes three logic levels off the path to the banks (C17: -1.105 ns) and
  adds no cycle (proved equal under the condition that the card test
  watches, run B9).
- The grant and configuration pins are held by latches that open half a clk
  period after their forwarded clock rises, which takes the pins' hold away
  from the clock edge (C15: -0.801 ns output hold at fast; run L1). The
  grant pins then change up to 8.75 ns after gnt_clk by their own output
  budget, so the peer inputs are timed for changes up to 8.95 ns after
  their clock (that budget and 0.2 ns of board skew). The measured windows
  of each link are in the pad list.
- The repair-rule findings RR1 to RR5: RR4 (a lost cell when a burst held a
  marked undo past the class query) is fixed in the voter and banks; RR1,
  RR2, RR3 and RR5 are stated in the specification as built, with card tests
  (runs K10, U7).
- Each bank keeps its own copy of the popped request, loaded from the
  request FIFO's next entry on the edge that loads `rx_valid`, so the wires
  from the receiver to the banks end in flops and no cycle moves (C19:
  -2.13 ns on that broadcast at global route; C20: -0.18 ns over all paths).
- The voter reads the banks closed to local decrements from `marked_wait`
  and `ops_idle` alone, and its undo loads from two registers that hold
  `|mark` and `|undo_now`. The worst path into `source_pending` goes from 26
  logic cells to 14 in a synthesis of the voter alone (C20: -0.824 ns there
  at the slow corner; run D2). No cycle moves, which a k-induction proof
  against the previous voter shows (run Q1).
- Each bank's increment gate takes its own copy of `counting`, loaded with
  its next state in the bank's region (C27u: -0.645 ns from `counting` out
  to a bank and back to `loc_start`). The BIST keeps one copy of its
  expected value beside each bank (C28s: -0.980 ns from the one flop out to a
  bank's compare and back). Both are proved equal to the versions before
  them by induction (`make slot-ctrl-equiv`, `make mbist-equiv`).
- The banks' idle flags are joined on each side of the matcher in a module
  that synthesis keeps, and the voter's busy leaves out the ports'
  `op_valid`, which the banks' idle flags already cover (C28: bank 3's flag
  crossed the matcher twice on its way to `loc_start`, -1.18 ns in E10's
  second round, and port 0's `op_valid` reached it through busy, -0.613 ns).
  The voter's proof against its earlier RTL holds with busy allowed to leave
  out `op_valid` (trial C29t; built in C29 and C30).
- The eight banks' copies of the increment address load every cycle, each in
  a process of its own with the keep, and only the request flop beside them
  decodes the entry: a bank reads `inc_addr` only with `inc_valid`, so the
  address needs no load enable (E12: -0.48 ns at bank 1's `inc_addr` from
  the FIFO's read pointer through that enable). Bench, coverage, mutants and
  every random start pass on it (B16, runs/chip_c30.rst).
- The OR of `undo_now` is split at its register, four bits to a flop, since
  the vote's compares feed it (C23: -0.39 ns into the one flop after the
  tree, -0.55 ns at global route). The same proof passes with an invariant
  for each flop (run C24, runs/chip_c22_c24.rst).

Flow changes since C11, each tried on a run:

- Since C31's routed database (runs E14, E15 and C31e to C31h,
  runs/chip_c31.rst): the ECO's sessions escape every slash of the idle
  joins' names, so they read sign-off's extraction of those nets (229
  warnings before); the clock step moves a register over 600 um from its leaf
  buffer to a nearer leaf (`q_hold[7]`, `q_rdata[20]`); the ECO runs four
  rounds; and the stage `chip-eco-pins` puts a cell beside each SRAM input
  that the rounds leave over a limit. Setup went from -0.431 ns before the
  ECO to +0.077 ns, hold from -0.174 ns to +0.0077 ns.
- Since C29's first ECO (E11, runs/chip_c29.rst): after each round's
  buffering pass, a rebuffer cell that the pass added and that feeds only
  another such cell is taken out and the round sizes again without
  buffering (E11 had strung 22 of them on one path, -1.40 ns); and a cell
  moves across the matcher only if no other cell on its nets lies on its
  own side (E11 moved a nor2 whose other input and output buffer stayed
  behind, -1.75 ns). E12's rounds then read -0.64, -0.60 and -0.48 ns at
  their first extractions, where E11's had run away to -1.75 ns.

- Since C27's first ECO (runs E7 to E9, runs/chip_c27_eco.rst): the ECO
  runs in three rounds, each on sign-off's extraction of the last; the nets
  that a step changes read the fitted estimate (a placement estimate made
  before the extraction is read over it), the fast steps the fast
  extraction; each round levels the tree's branches again on the extraction
  (flow/chip/eco_clock.tcl); a logic cell whose path neighbours both lie on
  the other side of the matcher moves beside them, two-pin nets across the
  matcher get repeaters along the way round it (flow/chip/eco_detour.tcl),
  and wires over 800 um get repeaters; setup is aimed 0.1 ns past zero, and
  0.2 ns since C28, since rerouted nets read 0.2 to 0.4 ns more than their
  estimate.
- Since C28: the tree is balanced on the matcher's insertion of 1.625 ns,
  and our flat timing session reads each level's SPEF once and stops if a
  block net's wire differs from its SPEF (run T9).
  Setup at slow went from -1.418 ns on 106 endpoints (E6) to -0.645 ns on 19
  (E9), hold from +0.027 to -0.009 ns, and our clock skew at slow from
  0.696 ns to 0.535 ns.
- The chip's fill tiles lie on one raster from the origin, on the kit's
  5 nm grid: sign-off's DRC had found about 1.5 million fill squares off it
  (DR1), and passes every rule on the new fill (DR2).
- `make estimate-vs-extraction` extracts the routed database before the ECO
  itself, since the ECO's folder holds its last round's extraction.

- Since C26 (run C27): the stacked vias from the Metal1 rails to the
  TopMetal1 straps are four cuts across instead of the strap's fourteen, so
  their pads close 6% of the vertical tracks on Metal2 and Metal4 instead
  of 22%. The detailed route then took 47.5 minutes (C26: 2 h 17 min, C25:
  3 h 42 min).
- Since C25 (run C26): antennas are repaired on the chip's global route,
  after its setup repair, with the ratio held 30% under the rule's (128
  jumpers and 210 diodes, none left). The flow's repair after detailed
  routing, which rerouted the whole chip on C25, is skipped, and the ECO's
  route step repairs what the check after the route finds.
- Since C24 (run C25): the chip's global route keeps no reserve on Metal4
  and Metal5 (flow/chip/global_route.tcl). On C24's database after the tree
  the route left 1,352 overflows with the flow's reserve and none without it
  (runs W1 and W2); in C25 it took 198 s with no overflow, against 22 minutes
  and 3,353 overflows in C24. The global route stage fails on any overflow
  that it or its repairs leave (`check-global-route-cases`), and the ECO's
  fast hold steps use only the shortest delay cell, as the hold sessions do.
- Since C20 (runs C22 to C24, each tried on C20's data first): `test_mode`
  gets a receiver at its pad and its nets are repaired with its case analysis
  lifted (128 slew pins on C20, 0.4 ns after); clock buffers over fanout 8
  get a level below them; the repairs keep 20% below each capacitance limit;
  the repair at global route aims 0.3 ns past zero, since C20's routed chip
  read 0.64 ns below that step's estimate; in shift the pins behind the pin
  latches are timed from clk's falling edge; the pin latches are listed as a
  timing offset; and the ECO's global route keeps the kept wires' capacity
  and stops on a guide into the pad ring (its route on C20's data: no
  violation in the seventh pass). The hold sessions propagate the clocks in
  shift too, apply their fast-corner derate, and use only the shortest delay
  cell at the fast corner (H2: setup after them on C24's tree from -0.221 to
  -0.014 ns, which the tree alone read).
- Since C19 (run C20): a flow slew target of 1.0 ns for the repairs; two
  express clock lines, one through each band; each clock gate's buffer put
  back beside its gate after the tree builder moves it (balance target
  2.836 ns against 3.156 ns); a second setup repair at global route with the
  forwarded outputs' corner-mixed figures set aside (-1.12 to -0.18 ns); the
  ECO locks the cells that it leaves alone while it legalizes (4,217 nets to
  route again on the first trial, 1,665 on the second).

- Since C15: wire RC fitted to sign-off's extraction at every estimate;
  reset trees with a repeater on every edge over 400 um, free for the
  repairs; the clock trunk forked at a root in the middle of the west side
  (`clk` moved there), an express line with 600 um stages to every region
  east of the matcher, that logic split into clock regions of at most 600
  sinks, and other taps on the latest trunk buffer within 400 um; a buf_8 in
  front of each forwarded-bus data pad; the shift inputs driven at mid-period
  by the tester; the generator at 52.0% (trial C17, runs/chip_c17.rst).
- The matcher's TopMetal2 straps at the chip's pitch with its own fill and
  its supply pins as stubs at its west and east edges, and the chip's straps
  ended on them with no top metal over the block (M19, C18).
- The ECO stage sizes in place before it buffers, routes every net whose pins
  moved afresh, repairs shift hold too, and stops on a route that ends with
  violations.

- Floorplan: every SRAM faces away from the core edge, placement regions keep
  each bank's logic in front of its SRAM and the east logic and the SPI
  registers east of the matcher, and a flatter matcher and 52.6% utilization
  in the generator bring the die to 6.511 mm2 (C13 to C15;
  runs/chip_c13_regions.rst, runs/chip_c15.rst).
- Clock: a placed trunk round the matcher with one tap and tree per region,
  balanced taps and the forwarded clocks' gates on an early line (T4 to T7;
  runs/chip_clock_t4.rst, runs/chip_clock_t6.rst). `timing-clock` measures
  func and shift at every corner.
- Reset nets over 64 flops as placed buffer trees, and the matcher's reset
  pin on a repeater chain of its own round the block (C15); hold repaired in
  four sessions, func and shift at the slow and the fast corner; shift inputs
  that the tester holds still are cut and the scan flush asserts them.
- Scan chains start at the matcher, as the RTL connects them (S3; equiv and
  rtl pass on C15).
- Chip fill reaches every global density and the matcher carries its own
  metal fill: the own density check passes on C15 (Activ 39.13%, Metal2
  47.89%), and the matcher runs the density rules at its level (M13 to M18).
- Global routing runs 30 congestion passes (208 overflows left at 12 on C15,
  none at 30).
- A timing ECO stage on the routed chip (`make chip-eco`, runs E2 and E3 on
  C11): sizing and hold buffers on sign-off's extraction, then routing,
  antennas and fill in a session of its own, and the flow's final report and
  GDS. On the flow's extraction of the routed result, setup went from -7.06
  to -4.38 ns and fast hold from -0.54 to -0.01 ns (E3). On C15 its sizing
  and hold sessions took setup on sign-off's extraction from -2.84 to
  -1.85 ns and fast hold from -0.80 to +0.05 ns, but the route of the 1,000
  or so changed nets did not converge (E4). It is a stage of `make signoff`
  (runs/chip_e3_eco.rst, runs/chip_c15.rst).

Open:

- The chip's sign-off on the present RTL: C34 misses setup by 0.170 ns from `banks_ready` and has no whole run (runs/chip_c34.rst).
- The ECO's hold repair estimates a net again before it repairs, and so
  left bank 0's SRAM data input 0.007 ns short at fast after four rounds
  (run C31f). The stage `chip-eco-pins` mends such pins by name with the
  layout's own list (flow/chip/eco_pins.tcl reads it from `ECO_PINS_LIST`).
  C31's list is flow/chip/eco_pins_c31.tcl, outside the build; it ran at
  commit a687a0b, where it stood in flow/chip/eco_pins.tcl. C34's list is
  flow/chip/eco_pins_c34.tcl.
- Mutants that survive in the chip's draw (B19: 2 of 30 and 3 of 20): two
  registers never reset, the matcher's `loc_first` loaded one cycle early, and two in the
  queue command's `q_done` and `q_reading` when the banks leave ready, which
  no input sequence found so far makes visible at a pin (runs B18, B19).
- flow/chip/eco_clock.tcl repeats the delay insertion of
  flow/chip/clock_balance.tcl (`duplicates` lists it); one procedure can
  serve both at the next change of the tree stage, which rebuilds the chip
  from its tree.
- The wire RC script overwrites the variable `corner` of any script that
  sources it, so fast sessions time wires at the slow RC; it also feeds the
  matcher's stages and is left for a change that rebuilds both levels. The
  chip's ECO keeps its corner under another name and scales its estimate to
  the fast corner itself (run E9).
- The flow's estimates read about 0.6 ns better than sign-off's extraction on
  C20's worst path (runs/chip_c22_c24.rst), and the repair at global route
  aims 0.3 ns past zero for it (C25: the stage's repairs took about 10 minutes).
- Global placement diverged (GPL-0305) with the matcher moved 74 um west to
  widen the east column (runs C25a to C25c); the cause was not found.
- Three trunk buffers (buf_16) of the clock tree drive no load
  (`clk_express_5_1`, `clk_trunk_south_5`, `clk_trunk_east_2`, on C26, on
  C27 after E9 and on C30's tree, read from its 4_cts.odb): the tree script keeps the last buffer of
  a trunk leg that no tap takes.
- Die area: 6.6974 mm2 at 52% on C31 (sign-off's goals check, C31w)
  against the goal of 6.62 mm2, since the RTL fixes after C15 added cells
  (pending row).
- RR2 is stated rather than fixed: keeping slot n's class snapshot until its
  vote would add about 1,000 flops to the matcher and needs a review of its
  own.
- The matcher's clock tree puts its registers 1.625 ns behind its pin at
  slow (T9); flattening it needs a new tree, route and ECO.
- The findings of the clock review and the weaknesses listed in
  doc/design_review.rst.
- Size: 64,399 logic cells on C24, about 2.0 times the planned 32,000 at the
  smallest accepted class count (runs/sizing.rst gives the reasons).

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
| card tests T4, T5 and T6 of the open bank fault still fail on the fault's own checks and on nothing else | `card-open` (CI) | `card-open-bad`: three stand-in simulations in tests/cases/card_open |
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
card tests of the open bank fault (`card-open`), the four-state simulation, the matcher flow through global placement with its
gate, the scan flush of the matcher's placed chains and of the broken copies,
`signoff run --early` on both levels and the floorplan check.

## Build and sign-off

`make signoff` rebuilds both levels from a clean checkout into build/ and
judges them. The matcher goes through synthesis, floorplan, placement, clock
tree, routing, finish, its two ECO rounds and its three timing views (stages
`match-synth` to `match-abstract`). The chip follows with synthesis, floorplan,
placement, clock tree, the four hold sessions, global and detailed routing,
finish, its three ECO rounds (about 100 minutes on 8 threads, run E9) and
the seal ring and fill (`chip-synth` to `chip-finish`).
Then `signoff run` judges each level (`signoff-match`, `signoff-chip`, in
build/signoff/match and build/signoff/chip), every check in the table above
runs, and a tally ends the run. A build stage that fails stops the build, and
the tally still reports what it can. The whole run takes several hours on 8
threads.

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
