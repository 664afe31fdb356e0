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
sign-off's slow extraction of C31) prints 229 STA-1648 and STA-1650
warnings, every one on an instance or net inside the kept modules
``u_core/u_idle_north`` and ``u_core/u_idle_south`` (for example
``u_core/u_idle_north/_3_:A not found``), and
``report_parasitic_annotation`` finds 689 unannotated drivers. The
extraction writes ``*DIVIDER |``. The same file with ``*DIVIDER /`` gives the
same 229 warnings, so the divider is not the cause. The path through the
north idle join was C30's worst after its ECO (-0.592 ns), so this stays the
first work before C31's ECO.

Not run
-------

The ECO (``make chip-eco``), ``chip-finish``, DRC, LVS, the function checks
on the final netlist (gatesim, equiv, rtl), power, IR and the project's own
checks of ``make signoff`` were not run on C31. The chip is not signed off.
