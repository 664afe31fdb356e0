Chip C31 and matcher M27: the build with the slot and vote mends
=================================================================

C31 is the chip on the RTL of commit c12a4e9 and the constraints of commit
442ed7e, built from an empty build folder on a replaced machine. The RTL
changes since C30 are three mends of the design review's findings F1, F3 and
F4: a bank takes no software queue command from a mark's pop until the cycle
after ``loc_start`` (eight ``q_hold`` flops, one beside each bank), a vote
fixes the start only with both peers valid or the same peers present at
eight votes in a row, and after a two-copy vote that settled differing
vectors the same copy's vector is adopted at the next vote. The constraints
time the peer inputs for changes up to 8.95 ns after their clock and the
shift outputs for the tester's strobe 20 ns after the edge. M27 is the
matcher, whose inputs have not changed since M26, built again by the same
stages. The ECO was not run on C31, so every figure below is of the routed
database before it.

Tests on this RTL
-----------------

Run K13, ``make -f tests/card/card.mk card-short -j 6``: 377 checks pass and 2 fail.
The new checks T1 (queue commands from a pop - 1 to a pop + 5 on every
bank), S5 (releases 6, 8 and 10 cycles apart, with three copies and with
two) and S6 (two-copy votes, six cases) pass, and they failed on the RTL of
commit e0ad3ab (T1: 74 of 12,939 grant frames late, up to the pop + 22; S5:
copy 0 started one slot before its peers and still connected 2 to 4 outputs
114 slots after the last request; S6: each of the two cells configured
twice). T2 fails, as it did before the mends: copy 1 launched 94 of 98
grant frames late on bank 1 and 89 of 98 on bank 6, up to the pop + 22,
with the first beat up to 26.11 cycles after the mark at the pins. That is
finding F2, which stays open (design review, Weaknesses).

On the same RTL with the model and vectors of commit 48569d4: ``make
model-test`` 51 passed, ``make bench`` 13 of 13, ``make bench-starts`` 52 of
52, ``make unit-voter`` passes (and fails with 121 misses on the voter of
commit e0ad3ab). Run B17, ``signoff run`` with ``lock,design,bench,coverage,mutants``
at three jobs, passes on both levels (chip 14.1 min, 26 of 30 mutants in the
draw over all modules, which is the bar, and 17 of 20 in the control draw;
one survivor, the voter's ``!own_pa`` held at 1 in the two-copy compare, is
new with the held vote; matcher 9.1 min with 3 survivors).

Build
-----

``make chip-final`` on eight threads from 16:43 UTC, after ``make
match-abstract`` (from 15:04 UTC, ended by 16:42 UTC). The floorplan generator gave 36,556
top and 27,603 matcher logic cells (1,080,611 um2 with scan flops, and
770,133 um2 of SRAM) at 52.0%: a die of 2663 x 2515 um (6.697 mm2) and a
core of 1962.24 x 1814.40 um, aspect 1.059 (C30: 2661 x 2515 um). The hold
sessions on the tree inserted 249 buffers in func at slow, 99 at fast, 6 and
14 in shift. Global route: no overflow on any layer, 4,669,444 um over
48,061 nets in 37 s. Detailed route: 43 min, 0 violations, 3,742,657 um
and 382,010 vias; the check after it found 49 nets with antenna
violations, which the ECO's route step repairs. ``chip-final`` ended at
18:00 UTC.

Matcher M27
-----------

``make signoff-match`` (the whole ``signoff run signoff/match.toml``, four
jobs) on M27: SIGNOFF PASS, 28 checks, setup +0.039 ns, hold +0.034 ns,
564,550 um2 of cells and 2,927,300 um of wire, the figures of M26.

Sign-off's checks before the ECO (C31s)
---------------------------------------

``signoff run signoff/chip.toml --only
lock,design,size,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``
on eight jobs, on C31's 6_final.odb before the ECO. 14 checks pass,
among them crossings (with the waivers of commit fb99c07), sdc with the new
peer and shift budgets, constrained, exceptions, routing and grid. Five
fail::

    fail setup/func/slow_1p08V_125C: -0.43107 ns, u_core/u_voter/mark[15]$_DFF_PN0_/Q
      to u_core/u_voter/source_pending[15]$_DFF_PN0_/D; 46 of 13286 endpoints miss, by 6.853 ns in all
    fail hold/func/fast_1p32V_m40C: -0.11289 ns, u_core/g_bank[1].u_bank/st_addr[7]$_DFF_PN0_/Q
      to u_core/g_bank[1].u_bank/u_sram/u_macro/A_ADDR[7]; 44 of 6964 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.17358 ns, the same path; 5 of 6964 endpoints miss
    fail slew/func/typ_1p20V_25C: 195.38 ps (at most 150), u_core/q_hold[7]$_DFF_PN0_/CLK; 2 of 6295 pins over
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_core/g_bank[7].u_bank/u_sram/u_macro/A_DIN[17] 0.7552 ns
    fail nets: 49 nets break an antenna rule
    fail die_area_um2: 6.6974e+06 (at most 6.62e+06)

The same hold and slew items fail in shift. Before C30's ECO E13 the
equivalent figures were setup -0.72 ns at the ECO's first extraction, so
C31 starts the ECO closer to closure, but none of these items is judged
until the ECO has run.

The ECO's extraction of the idle joins
--------------------------------------

A session like the ECO's (``read_db`` of 6_final.odb, then ``read_spef`` of
sign-off's slow extraction of C31) printed 229 STA-1648 and STA-1650
warnings, every one on an instance or net inside the kept modules
``u_core/u_idle_north`` and ``u_core/u_idle_south``. The extraction writes
``*DIVIDER |``, and the same file with ``*DIVIDER /`` gave the same 229
warnings. The cause is in the database: those 18 names have only their first
slash escaped (``u_core\/u_idle_north/_3_``), where every other name under
``u_core`` has all of them escaped. Sign-off's export renames them before it
extracts, so the SPEF has ``u_core/u_idle_north/_3_``, which the ECO's
session could not find. With every slash of such a name escaped after
``read_db`` (commit 83cdfa3), the same session read the SPEF with no warning
and no partly annotated driver, and its slack at slow equalled sign-off's:

==================================== =========== ===========
session on C31 before the ECO        WNS (ns)    TNS (ns)
==================================== =========== ===========
names as in the database             -0.43       -6.73
every slash escaped                  -0.43       -6.85
sign-off's slack check (C31s)        -0.431      -6.853
==================================== =========== ===========

The 681 drivers that stay unannotated in both are drivers without a load.

ECO E14 and its checks (C31e)
-----------------------------

``make chip-eco`` on eight threads with the names mended and with registers
over 700 um from their leaf buffer moved to a nearer leaf (``q_hold[7]``,
784 um, which gave C31s its clock slew miss, went to an east leaf 218 um
away). Three rounds from 21:33 to 22:43 UTC. Each round opens on sign-off's
extraction of the round before:

======= ============== ============= ==================
round   setup at slow  hold at fast  nets rerouted
======= ============== ============= ==================
1       -0.52 ns       -0.07 ns      n/r
2       -0.30 ns       -0.03 ns      671
3       -0.04 ns       -0.01 ns      191
======= ============== ============= ==================

``signoff run signoff/chip.toml --only
parasitics,slack,clocks,electrical,antenna,routing,placement,corners,goals``
on the result (C31e): placement, antenna (no net over), parasitics,
corners and routing pass. The misses are each one endpoint or pin::

    fail setup/func/slow_1p08V_125C: -0.029083 ns, u_core/q_hold[5]$_DFF_PN0_/Q to u_core/u_match/loc_start
    fail hold/func/fast_1p32V_m40C: -0.007223 ns, u_core/g_bank[0].u_bank/rd_data[7]$_DFF_PN0_/Q
      to u_core/g_bank[0].u_bank/u_sram/u_macro/A_DIN[7] (the same in shift)
    fail slew/func/slow_1p08V_125C: u_core/g_bank[1].u_bank/u_sram/u_macro/A_DIN[17] 0.6142 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 151.8 ps (at most 150), u_core/q_rdata[20]$_DFFE_PN0P_/CLK

The setup path leaves ``q_hold[5]`` with 180 fF on its output, then runs
through the south idle join to ``loc_start``. The third round had closed it
on its estimate (+0.16 ns) and rerouted its nets. ``q_rdata[20]`` is 649 um
from its leaf buffer. The goals check also stopped on the bench figures,
which only a run with the bench gives. For the next ECO, E15, the register
distance is lowered to 600 um and a fourth round is added (commit
99bfa22).

ECO E15 and the pin stage (C31f to C31h)
---------------------------------------

``make chip-eco`` again from C31's routed database, with four rounds and the
register distance at 600 um (``q_rdata[20]`` moved to a bank 7 leaf 57 um
away, ``q_hold[7]`` as before), 00:33 to 01:58 UTC:

======= ============== ============= ==================
round   setup at slow  hold at fast  nets rerouted
======= ============== ============= ==================
1       -0.52 ns       -0.07 ns      2,299
2       -0.26 ns       -0.02 ns      671
3       -0.04 ns       -0.01 ns      206
4       +0.01 ns       -0.01 ns      94
======= ============== ============= ==================

The same checks on the result (C31f) pass setup (+0.077 ns) and clocks. Two
SRAM pins stay over: hold at bank 0's ``A_DIN[7]`` (-0.0074 ns at fast)
and slew at bank 1's ``A_DIN[17]`` (0.614 ns). The fourth round's hold
repair had found the first at -0.007 ns, then estimated its net again and
read +0.051 ns without adding a cell::

            0 |       0 |       0 |            0 |    +0.0% |  -0.007 |  -0.007 | u_core/g_bank[0].u_bank/u_sram/u_macro/A_DIN[7]
        final |       0 |       0 |            0 |    +0.0% |   0.051 |   0.000 | u_core/g_bank[5].u_bank/u_sram/u_macro/B_REN

The stage ``chip-eco-pins`` (flow/chip/eco_pins.tcl) puts a cell beside
each such pin on the routed database and routes the four nets with the
ECO's route step. A ``buf_1`` at ``A_DIN[7]`` left -0.0036 ns (C31g),
since the shorter wire took back most of its delay, and the stage now puts
the shortest delay cell there (setup at that pin: 4.23 ns to spare).
Results of the same checks on each database:

=============================== ========= ========= ========= =========
check                           C31s      C31e      C31f      C31h
=============================== ========= ========= ========= =========
setup, func, slow               -0.431    -0.029    +0.077    +0.077
hold, func and shift, fast      -0.113    -0.007    -0.007    +0.0077
hold, func, slow                -0.174    met       met       met
clock slew, typical (ps)        195.4     151.8     met       met
SRAM input slew, slow (ns)      0.755     0.614     0.614     met
antenna nets                    49        0         0         0
=============================== ========= ========= ========= =========

On C31h every one of placement, antenna, parasitics, electrical, slack,
corners, clocks and routing passes: 36 of 36 slack items, setup +0.076606 ns
and hold +0.00769 ns, 874,090 um2 of cells and 3,848,300 um of wire.

Whole runs (C31w, M28)
----------------------

``make signoff`` on eight threads, invoked on commit 40dcf18 at 02:46 UTC.
The build stages were skipped on their keys, since C31h is the result of
``chip-eco-pins`` and ``chip-finish`` with the same inputs. The matcher's
whole run M28 (``make signoff-match``, 00:37 to 00:59 UTC, on the same
build as M27 with the peers case of B18 in its bench) was skipped on its key
too: SIGNOFF PASS, 28 checks, setup +0.039 ns, hold +0.034 ns, 21.9 mW.

C31w, the chip's whole ``signoff run``, passes lock, design, size,
structure, placement, antenna, parasitics, electrical, slack, corners,
crossings, equiv, bench, grid, clocks, constrained, sdc, exceptions,
routing, coverage, macros, gatesim, rtl, power, ir, mutants and lvs.
DRC passes too (3 of 3 items, 4,755 s, with the kit's extra rules; 1,042
Pad.fR markers where the kit's bond pads meet their I/O cells are noted by
sign-off and not counted), and so do levels and record. The one item that
fails is the die area goal (6.6974 mm2 against 6.62 mm2), which stands in
signoff/pending, so the verdict is::

    SIGNOFF OPEN chip (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults


==================================== =========================================
figure                               C31w
==================================== =========================================
setup, func, slow                    +0.077 ns (36 of 36 slack items pass)
hold, func and shift, fast           +0.0077 ns
power, typical, workload             198.0 mW
static drop                          VDD 0.83% (9.92 mV), VSS 0.62% (7.43 mV)
mutants                              27 of 30 and 17 of 20
LVS                                  25 of 25 items
DRC                                  3 of 3 items, 4,755 s
==================================== =========================================

The project's own checks of the tally, each a stage keyed on its inputs:
handoff (the views of both levels read back), scan-final (flush through
six chains of 1,571 and 1,570 flops, and the moved held pin caught),
timing-flat (setup +0.023 ns, hold +0.008 ns), timing-clock (insertion
2.996 / 1.926 / 1.328 ns and skew 0.412 / 0.279 / 0.215 ns at slow,
typical and fast, the same in func and shift), timing-hold (606 buffers,
0.65% of the cell area), timing-slew, timing-cases, handoff-selftest,
xprop, xprop-final and xprop-final-bad, figures (card-short 368 passed,
latency 62.1 cycles at worst), bench-resets and bench-resets-bad pass.
Several of them ran as their own stages beside the chip's run, on the same
inputs, and the tally took them from their stamps. In physical-checks,
check-outline (utilization 52.4%, aspect 1.059, keep-out and signal layers
clean), check-keepout-gds, check-tm2 and check-current-density (worst 28.7%
of the limit on the chip, 13.4% on the matcher) passed, and so did the
density check on the finished GDS (726 s), so physical-checks passes.

Not run
-------

physical-selftest passes too, and ``make signoff`` ended with ``18 passed, 0
failed`` and ``PASS signoff-build`` at 04:42 UTC (stages in
runs/signoff_record.txt). No release run (``--release``) was
made, since the die area goal is open. Finding F2 stays open (card test T2
in ``card-open``).
