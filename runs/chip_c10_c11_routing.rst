Chip runs C10 and C11: the band beside the matcher, routing to GDS
=================================================================

C10A to C10E rebuilt the chip from its synthesized netlist (RTL of 76f4d1a,
M12's matcher views) with five floorplans, each through placement, the clock
tree, hold repair at the fast corner and global routing at 12 passes with the
Metal2/Metal3 reserve then in the flow (0.5/0.4), four threads each. The
floorplan generator took each variant's settings on its command line
(``--west-opening``, ``--strip-gap``, ``--sram-gap``, ``--match-west-share``).
The starting utilization stayed at 51.5% for A to C and E and 50.8% for D
(the generator's estimate; ``check-outline-placed`` reads 51.2% on D).

======= ============ ========== ============ ============= ==================
run     west opening strip gap  band height  matcher share global route
======= ============ ========== ============ ============= ==================
C9      40 um        120 um     80 um        0.40          3,969 overflows
C10A    120 um       80 um      80 um        0.40          3,775
C10B    120 um       80 um      80 um        0.55          6,042
C10C    80 um        120 um     80 um        0.50          4,739
C10D    40 um        80 um      120 um       0.40          2,687
C10E    40 um        80 um      100 um       0.40          3,748
======= ============ ========== ============ ============= ==================

Wider channel openings did not help. In C10A, 2,875 of the 3,177 overflowing
places had no capacity at all: they lie over the north inner SRAM strip
(x 600 to 1100 um, y 1700 to 1900 um), where 156 nets cross Metal2 and Metal4,
which the SRAMs block. The nets cross because their drivers sit in the band
between the matcher and that strip; for example place14589 at (826, 1689) um
drives A_ADDR[3] of bank 0's SRAM, whose pins face the channel above the inner
strip, and bank 2's address and enable drivers sit in the band too. Counting
the global route's guides, Metal3 carried about 12 wires a 7.2 um tile across
that band, against about 10 of capacity at a 0.4 reserve, and Metal5 was full
as well, so the router went over the SRAMs or round the die's edge.

The reserve was then varied on C10A's and C10D's placed chips, by global
routing alone (12 passes, every net on the default rule, two threads):

============= ======= ======= ============ ==================
placed chip   Metal2  Metal3  Metal4/5     global route
============= ======= ======= ============ ==================
C10A          0.5     0.4     0.15         3,638 overflows
C10A          0.5     0.2     0.15         1,971
C10A          0.3     0.2     0.15         798
C10A          0.3     0.1     0.15         465
C10A          0.2     0.1     0.1          37
C10D          0.3     0.2     0.15         100
C10D          0.25    0.15    0.15         10
C10D          0.2     0.1     0.1          0
============= ======= ======= ============ ==================

Global routing uses about 20% of the chip's capacity overall, so the reserve
on the lower layers is what the placer's local crowding needs, not what the
whole core needs. C10D's floorplan (bands of 120 um, a strip gap of 80 um)
became the generator's default, with a reserve of 0.25 on Metal2 and 0.15 on
Metal3 and above, at commit ca5ebe3: die 2586 x 2549 um, core 1885.92 x
1848.42 um, aspect 1.015.

C11 is C10D's placed chip with its tree and hold repair (683 hold buffers,
worst hold +0.05 ns estimated at the fast corner, from -1.35 ns), routed by
the flow at 8 threads. Its global route left 11 overflows (Metal2 1,
Metal3 3, Metal4 2, Metal5 5; usage 23.8%, 26.9%, 14.6% and 13.0%), 41,693
nets and 4.43 m of wire. The flow's antenna repair at global route
then stopped on GRT-0232 ("Routing congestion too high") after 15 minutes,
since its incremental reroute does not allow congestion; the chip now repairs
antennas after detailed routing only (SKIP_ANTENNA_REPAIR = 1 in the chip's
configuration).

C11 was then routed in detail at 8 threads in 67 minutes: 30,304 violations
after the first pass, 0 after the sixth; the antenna repair after detailed
routing added 571, 67 and 6 diodes in three rounds, each followed by another
detailed route, and ended with no antenna violation (the router's own check).
3.57 m of wire and 341,198 vias, nothing above Metal5. The ORFS GDS merges the
SRAMs' and M12's matcher GDS; ``make chip-finish`` added the seal ring and
10,020 front-end fill tiles over 0.708 mm2 (18 s) and the kit's metal fill
(302 s). Picture: layout_chip_routed.png (from 6_final.def).

Own checks on C11
-----------------

* ``make check-outline``: PASS, starting utilization 51.2%, aspect 1.015,
  no instance and none of the 41,693 routed signal nets in the keep-out, no
  signal wire outside Metal1 to Metal5.
* ``make scan-final`` (run S2): the six chains of C11's routed netlist with
  M12's routed matcher inside flush 1,460, 1,460, 1,459, 1,461, 1,460 and
  1,460 flops, 257 to 259 bits checked a chain, none wrong.
* ``make timing-flat`` (run T3, at commit f8adc97's constraints, which count
  the port budgets from the pins and bound the scan paths of mission mode;
  sign-off's extraction of C11 and of M12): FAIL. Setup at the slow corner
  -8.208 ns over 4,233 endpoints; hold -0.325 ns (func, slow), -0.394 ns
  (func, fast), -1.851 ns over 80 endpoints (shift, slow), -0.530 ns (shift,
  fast). 148 loaded nets had no parasitics in every run and are listed in
  build/checks/timing/flat/MODE/CORNER/unannotated.txt.
* ``make timing-clock``: FAIL. clk insertion 4.233 ns at the slow corner (269
  sinks over 3.5 ns), skew 2.295 ns, 1.754 ns and 1.415 ns at the slow,
  typical and fast corners, between bank flops and the SRAMs' clock pins;
  the divided clocks' registers 5.56 and 6.02 ns from the clk pad.
* ``make timing-hold``: PASS, 1,110 hold buffers of both levels, 1.42% of the
  standard-cell area.
* ``make timing-slew``: N/A, no SDC sets a clock-path transition limit.

P1 ran the remaining physical checks on C11's finished GDS and its sign-off
IR files: ``check-keepout-gds`` PASS (no device or Metal1 to Metal5 shape in
the keep-out, no fill there), ``check-tm2`` PASS (267 TopMetal2 polygons, 186
wider than 5 um, no TM2.bR violation), ``check-current-density`` FAIL: the
worst matched piece carries 43.6% of its limit (Metal1, 0.192 of 0.44 mA on
VDD), none is over, but 2,365 of 774,933 resistors of the IR run match no
wire or via of the database (groups of 300, 254, 33 and 6 a layer on both
nets; not traced), and the check counts that as a miss.
``selftest-current-density`` (the same currents times 1,000) fails as it
must, with every layer over its limit.

C11's whole sign-off run
------------------------

``signoff run signoff/chip.toml -j 13 --record`` on C11, both modes, three
corners, at the constraints of commit 056dc2b (port budgets against
the mean clock arrival, no [[crossing]] entries). Passing: lock, design, size,
bench, placement, structure, antenna, grid, parasitics, corners, coverage,
macros, constrained, exceptions, power, ir, lvs (2,191 s). Failing, each in
signoff/pending: crossings (1,104 unlisted), electrical (581 slew and 150
capacitance pins at the slow corner), slack (setup -8.250 ns on a scan path
between unrelated clocks, recovery -2.329 ns on the core reset's tree, hold
-3.305 ns on scan paths between unrelated clocks and -0.470 ns in shift),
gatesim (synthesized netlist from the second random start, final netlist from
all three), clocks (14 pins over 150 ps at the typical corner), sdc (port
budgets moved by the insertion), equiv and rtl (the matcher's scan inputs),
routing (the ports on the bond pads counted above Metal5: a tool row), and
mutants (open, 22 of 30), drc (8,141 s; density rules only: global Activ,
GatPoly and Metal2 density, and the 800 um windows' Metal1 to Metal5
coverage over the matcher and beside it; no spacing, width or enclosure
rule) and levels (the matcher's own run says FAIL). Verdict: SIGNOFF FAIL, 18
checks passed. The figures went to signoff.csv: setup_slack_ns -8.250,
hold_slack_ns -3.305, power_mw 199.2, cell_area_um2 730,347, wire_length_um
3.53e6, 35,117 timed endpoints. runs/chip_c11_signoff.txt holds the verdict
lines and the drc items.

The traced gate-level run G1 rebuilt sign-off's own gatesim model of the
matcher level (its build.log.cmd with --trace and
tests/cases/gatesim/dump.sv bound into the bench) and ran test startup from
the second random start: the error repeats at 118.220 ns, and the waveform
shows the cause given in doc/design_review.rst.

C11b judged C11's layout again (``signoff run signoff/chip.toml --only
crossings,sdc,constrained,exceptions,slack,equiv``) with the constraints of
commit f8adc97 (port budgets from the pins, scan paths of mission mode
bounded at 20 ns without hold) and the configuration's new [[crossing]]
entries. crossings, sdc, constrained and exceptions pass, and their pending
rows were removed. Setup on functional paths: -8.209 ns at the slow corner
over 1,096 endpoints (TNS -1,674 ns), worst from u_slot_ctrl's ev_parity into
the SPI counters; hold -0.350 ns (func, slow) at the request capture flops,
-0.394 ns (func, fast) in bank 7, -1.845 ns (shift, slow) from pb_data[0] to
its capture flop, and removal -0.820 ns (shift, slow) from rst_n. equiv
refused the matcher's scan_in pins under [[inserted]] ports, which take only
the top's ports; that entry was taken out again.

C12: repair at global route
---------------------------

C12 takes C11's placed chip with its tree and hold repair, writes its
constraints again with the pin-based budgets and the scan bounds of commit
f8adc97, and runs the flow's global route with the repair that C11 left out
(design rules, then setup on the worst 10% of failing endpoints; hold stays
with the fast-corner session). repair_design found 132 slew and 40
capacitance violations and inserted 160 buffers; repair_timing took the
global route's estimate of setup at the slow corner from -5.148 ns (TNS
-684.8 ns, 960 endpoints) to -0.780 ns (TNS -22.9 ns) in 356 s, with 176
buffers inserted, 59 removed and 279 cells upsized. Its detailed route ended
its passes at one violation and went on to antenna repair (233 violations,
547 diodes in the first round).
