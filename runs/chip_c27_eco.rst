C27's ECO in rounds: E7t, E7 and E8
===================================

C27 is the chip built in runs/chip_c27.rst. Its first ECO (E6) sized the
chip on sign-off's extraction, rerouted the changed nets and stopped there;
sign-off then read setup -1.418 ns at slow in func (run C27s), where the ECO
had judged -0.548 ns, and our clock check read a skew of 0.643 ns (func) and
0.696 ns (shift) at slow. This record is the work on the ECO stage
(flow/chip/eco.tcl, flow/chip/eco_clock.tcl, flow/chip/eco_detour.tcl,
chip-eco in flow/flow.mk) and what it gave on C27's routed database.

Causes found
------------

* **New nets read no wire.** E6 read sign-off's extraction alone. The nets
  that the repair split or added had no parasitics, so the sizing saw only
  pin loads: it left ``wire10244``, a buf_1, on what extraction then read as
  294 fF (1.86 ns slew). A probe on C27 showed that with a placement estimate
  made first and the extraction read over it, the resizer estimates every
  net that it touches and keeps the extraction for the others: the same
  buffer came out a buf_8 on 174 fF.
* **The tree drifted after routing.** The tree had been levelled on the
  fitted estimate (target 2.850 ns). On the extraction, each branch's latest
  register lay between 2.313 ns (peer A's receive mux, in shift) and 2.970
  ns (bank 5's SRAM), from the clk pin at slow; the east taps ended at
  2.64 to 2.66 ns, the bank taps at 2.74 to 2.97 ns and the matcher's
  registers at 2.33 to 2.75 ns.
* **Wires round the matcher.** The matcher covers 535 to 1,879 um in x and
  861 to 1,648 um in y, and no signal wire crosses it. Nets between the banks
  north and south of it are routed round it, while every estimate, and every
  repeater that the repair places, follows the straight line over it. The
  legalizer moved such repeaters to the block's edges: ``wire6809`` at
  (1053, 1655) and ``wire10381`` at (1106, 839) lie 816 um apart across the
  block, and the wire between them read 498 fF on the extraction.
* **A cell on the wrong side.** The path from bank 0's ``read_valid`` to the
  matcher's ``loc_start`` and to the slot controller's ``hold`` runs through
  ``_61739_``, a nor4 that takes bank 0's signal from the north and three
  southern banks' signals. The placer put it south, so the path went round
  the matcher twice: south to ``_61739_`` at (1163, 680) and back north to
  ``_61747_`` at (1224, 1916).

Trials (E7t)
------------

Each step of flow/chip/eco.tcl run alone in a scratch folder on copies of
C27's databases, with the extraction of C27 before its ECO, eight threads:

============================================ =====================================================
trial                                        result
============================================ =====================================================
clock step (flow/chip/eco_clock.tcl), first  18 delay cells in round 1; the receive muxes'
version: delay cells by the table alone      dlygate4sd3_1 read 0.69 to 0.71 ns (table 0.60), the
                                             matcher's dlygate4sd1_1 0.35 ns (table 0.24): branches
                                             ended at up to 3.084 ns
clock step, delay cells made shorter or      25 delay cells in four rounds; every branch's latest
taken out where a branch ends over the       register at 2.893 to 2.982 ns (target 2.970 ns)
target
sizing after it, repeaters on wires over     337 repeaters, then -0.06 ns on the estimate
800 um
the same, 1,200 um                           54 repeaters, then -0.35 ns
the same with the sizing of E6 only          -0.49 ns on 2 endpoints (``loc_start``)
fillers removed after the estimate           repair_design stops on EST-0104; removed before it,
                                             the same repair runs (155 repeaters, -0.84 ns on the
                                             first round's extraction)
repeaters along the way round the matcher    371 repeaters on 99 two-pin nets (128 crossing nets
(flow/chip/eco_detour.tcl), then the sizing  with more loads left to the repair); -0.91 ns on the
                                             estimate, now counted round the block
the same with wrong-side cells moved         ``_61739_`` moved beside ``_61747_``, 9 buffers
                                             between them taken out, 374 repeaters on 99 nets;
                                             0.00 ns on the estimate (setup margin 0.05 ns), the
                                             next endpoint +0.04 ns
============================================ =====================================================

E7: two rounds, stopped in the second
-------------------------------------

``make chip-finish`` (taskset on eight cores, the flow of commit f6a6afd:
the clock step, the estimate for changed nets and the 800 um repeaters, but
neither the detour repeaters nor the cell moves), 19:43 to 20:26 UTC:

============ =====================================================================
step         result
============ =====================================================================
extraction   sign-off's parasitics check on C27's routed database, 77 s
clock        25 delay cells, branches at 2.893 to 2.982 ns (target 2.970 ns)
slow         43 nets estimated again; setup -0.95 ns (TNS -41.95) on the
             extraction; repair_design: 148 resized, 412 buffers in 458 nets;
             repair_timing: 113 resized; setup +0.03 ns on the estimate; hold at
             slow -0.16 to +0.05 ns with 4 buffers
fast         hold -0.08 to +0.05 ns (56 cells)
shift        hold 0.00 to +0.05 ns (3 cells)
route        1,530 nets routed globally (no overflow, 19 s), 1,781 rerouted;
             detailed route 18,855, 2,567, 2,116, 66, 5, 5, 0 violations;
             antenna rounds 90, 5, 1, 1: one left after the third round
             (``clk_delay_2/A`` on ``clk_express_8_3_net``, Metal2 ratio 213
             against 200)
second round sign-off's extraction of the first round's result: setup -0.89 ns
             (TNS -9.76 ns) at slow, hold -0.01 ns; its sizing then stopped on
             EST-0104
============ =====================================================================

On that extraction the worst endpoints were the matcher's ``loc_start``
(-0.893 ns), the BIST's ``ev_fail`` (-0.657 ns), ``inc_addr[9]`` (-0.43 ns)
and the slot controller's ``hold`` (-0.41 ns): TNS fell from -41.95 ns to
-9.76 ns, but the paths across the matcher read their detours. The
repeaters that the first round had put on them stood at the block's edges.

E8: two rounds on C27
---------------------

``make chip-finish`` (taskset on eight cores, the flow of commit 11952e1 with
the fill of d9ad0cc), 20:48 to 22:03 UTC. The first round started from C27's
routed database as E6 and E7 had:

============ =====================================================================
step         result
============ =====================================================================
round 1      sign-off's extraction of C27 before any ECO
clock        25 delay cells, as in E7
slow         setup -0.95 ns (TNS -41.95) on the extraction; ``_61739_`` moved
             beside ``_61747_`` and 9 buffers between them taken out; 374
             detour repeaters on 99 nets (128 crossing nets with more loads
             left); repair_design: 145 resized, 314 buffers in 361 nets;
             repair_timing: 144 resized, 4 buffers; setup 0.00 ns on the
             estimate; hold at slow -0.16 to +0.05 ns (4 buffers)
fast         hold -0.08 to +0.05 ns (56 cells)
shift        hold 0.00 to +0.05 ns (3 cells)
route        1,831 nets routed globally, 2,088 rerouted; detailed route
             19,070, 2,634, 2,219, 59, 0 violations; antenna rounds 91
             (170 diodes), 6 (9), 1 (1), then none
round 2      sign-off's extraction of round 1's result: setup -0.72 ns (TNS
             -6.94 ns), hold -0.02 ns at slow
slow         no cell moved; 70 detour repeaters on 21 nets; repair_design: 34
             resized, 59 buffers in 75 nets; repair_timing: 65 resized, 4
             buffers; setup -0.50 ns (TNS -0.51 ns) on the estimate, on the
             matcher's ``loc_start`` (-0.50 ns) and the slot controller's
             ``hold`` (-0.01 ns), every other endpoint +0.05 ns or more; hold at
             slow +0.06 ns
fast         hold -0.03 to +0.05 ns (35 cells)
shift        hold -0.05 to +0.05 ns (32 cells)
route        578 nets routed globally, 667 rerouted; detailed route 7,104,
             785, 625, 22, 1, 0 violations; one antenna round (8 nets, 16
             diodes), then none
finish       seal ring and on-grid fill (231,826 Metal1 and 221,430 Metal2
             squares)
============ =====================================================================

The second round's ``loc_start`` path starts at the slot controller's
``counting`` flop south of the matcher and crosses to the north, where the
logic cone of ``loc_start`` sits, through 14 repeaters and 6 logic cells:
6.15 ns of data. Paths through the matcher's outputs into the voter read
-0.05 to 0.00 ns on round 1's extraction, and ``vote_query_input[36]`` into
the matcher +0.04 ns, so no clock skew between the matcher and the top is
left to give.

Sign-off on E8's result (C27t)
------------------------------

``signoff run signoff/chip.toml --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``
on E8's 6_final.odb, seven jobs, its own output folder (not a whole run):

=========== ======= ===========================================================
check       result  figures
=========== ======= ===========================================================
slack       OPEN    31 of 36 items. Setup in func at slow -0.711 ns on 30 of
                    13,208 endpoints (TNS -5.45 ns): the matcher's
                    ``loc_start`` -0.711 ns from the slot controller's
                    ``counting``, then ``inc_addr[9]`` -0.317 ns and 27 voter,
                    BIST and slot controller endpoints from -0.28 to -0.02 ns.
                    Hold at fast -0.061 ns on 7 endpoints and at slow
                    -0.015 ns on 1, in both modes: bank 4's read data into its
                    SRAM's ``A_DIN``. Every other item met
electrical  FAIL    19 of 20 items: every slew, capacitance and fanout limit
                    met; the one failure is the pending row, under which
                    nothing fails any more
levels      FAIL    the matcher's own whole run was not in this build's
                    folder (its last run there had been stopped)
goals       ERROR   the bench's figures were not measured (bench left out);
                    die area 6.6949 mm2 against 6.62 mm2 (pending row)
others      PASS    lock, design, size, equiv, rtl, structure, crossings,
                    placement, macros, grid, routing, antenna, power, ir,
                    corners, parasitics, clocks, sdc, constrained, exceptions
=========== ======= ===========================================================

Figures of the run: power 175.57 mW, cell area 878,010 um2, wire length
4,036,700 um, 47,140 cells synthesized.

Our ``timing-clock`` on E8's result with C27t's extraction and the matcher's
own (``make timing-clock`` with TIMING_CHIP_PARASITICS on C27t's folder and
TIMING_MATCH_PARASITICS on a ``signoff run signoff/match.toml --only
parasitics`` of M24)::

    FAIL clock insertion: insertion/skew in ns from the clk pin: func slow_1p08V_125C 3.119/0.634,
      func typ_1p20V_25C 2.036/0.454, func fast_1p32V_m40C 1.423/0.365, shift slow_1p08V_125C 3.119/0.634, ...
    func slow_1p08V_125C: skew 0.634 ns over 0.6 ns (u_core/u_cfg_tx/u_frame_tx/shift[26]$_DFF_PN0_/CLK
      against u_core/u_match/u_snapshot.snapshot_class[673]$_DFF_PN0_/CLK)

At slow the matcher's registers lay at 2.485 to 2.910 ns, the top's at 2.734
to 3.074 ns, the SRAM clocks at 2.861 to 2.999 ns and the configuration
transmitter's divided-clock registers at 3.065 to 3.119 ns. Skew missed by
0.034 ns in both modes at slow and was within the limit at typical and fast;
insertion was within 3.5 ns everywhere.

Three causes were found in these results and fixed for E9: the fast steps
had read the slow extraction (the wire RC script sets a variable named
``corner`` of its own), the second round's changed nets read 0.2 to 0.4 ns
less than their estimate, and the clock step ran in the first round only,
so the routed delay cells of the clock-gated branches ended 0.15 ns late
and the matcher's 0.06 ns early with nothing to level them again.

DRC on C27's finish (DR1)
-------------------------

``signoff run signoff/chip.toml --only drc`` on a copy of the finished GDS of
E6 (run DR1, 8,227 s, four jobs): OPEN, 3 of 7 items. It failed only on fill
off the 5 nm grid (metal1_filler_Offgrid 11,332, metal3 129,712, metal4
576,492, metal5 818,964): klayout's fill had placed each piece's tiles where
they fitted best, to the database unit. The kit's 1,042 Pad.fR markers,
where a bond pad meets its I/O cell, lie inside the kit's black boxes and are
not counted. The density, front-end, well and five extra decks found
nothing. The fill now lies on one raster (commit d9ad0cc).

E9: three rounds on C27
-----------------------

``make chip-finish`` (taskset on eight cores, the flow of commit e04e435:
fast steps on the fast extraction, setup aimed 0.1 ns past zero, the clock
step in every round), 22:17 to 23:58 UTC. Each round's first figures are
sign-off's extraction of the database that it started from:

===== ======================================================= ===================================================
round step and figures                                        route
===== ======================================================= ===================================================
1     clock: 25 delay cells, target 2.970 ns. slow: setup     2,067 nets routed globally, 2,341 rerouted; clean
      -0.95 ns (TNS -41.95); ``_61739_`` moved, 9 buffers     in the 5th pass; antenna rounds 176, 14 and 3
      out, 374 detour repeaters on 99 nets, repair_design     diodes, 2 nets left to the next round
      145 resized and 314 buffers, repair_timing 182
      resized and 5 buffers: 0.00 ns on the estimate. fast:
      hold -0.12 to +0.05 ns (147 cells). shift: 0.00 to
      +0.05 ns (none)
2     clock: target 2.990 ns, 8 delay cells added or changed  560 nets routed globally, 663 rerouted; clean in
      (27 in the tree). slow: setup -0.67 ns (TNS -6.74),     the 5th pass; one antenna round (24 diodes), none
      hold +0.05 ns; 72 detour repeaters on 22 nets;          left
      repair_design 30 resized and 60 buffers, repair_timing
      92 resized and 10 buffers: -0.28 ns on the estimate.
      fast: hold -0.03 to +0.05 ns (31 cells). shift: none
3     clock: target 2.993 ns, 1 delay cell (28 in the tree).  233 nets routed globally, 262 rerouted; clean in
      slow: setup -0.73 ns (TNS -6.12), hold +0.12 ns; 8      the 7th pass; one antenna round (2 diodes), none
      detour repeaters on 2 nets; repair_design 7 resized     left
      and 29 buffers, repair_timing 51 resized and 7
      buffers: -0.33 ns on the estimate. fast: 2 hold cells.
      shift: 2
===== ======================================================= ===================================================

Each round took its own endpoints to about -0.3 ns or better on the
estimate, and the next extraction read the worst again at -0.67 to -0.73 ns
with TNS about -6 ns: the reroute of the changed nets gives back about as
much as the sizing takes. The matcher's ``loc_start`` stayed the worst in
every round.

Sign-off on E9's result (C27u)
------------------------------

The same ``signoff run --only`` list as C27t on E9's 6_final.odb, seven jobs:

=========== ======= ===========================================================
check       result  figures
=========== ======= ===========================================================
slack       OPEN    33 of 36 items. Setup in func at slow -0.645 ns on 19 of
                    13,208 endpoints (TNS -3.51 ns): ``loc_start`` -0.645 ns
                    from the slot controller's ``counting``, the voter's
                    ``undo_now_quarter[1]`` -0.320 ns and ``op_addr[2]``
                    -0.302 ns, ``inc_addr[9]`` -0.268 ns, the slot
                    controller's ``hold`` -0.152 ns, the rest -0.11 to 0.00
                    ns. Hold at fast -0.009 ns on one endpoint in each mode
                    (bank 4's ``rd_data[4]`` into its SRAM's ``A_DIN[4]``).
                    Every other item met
electrical  FAIL    19 of 20: every limit met; the pending row is stale
others      PASS    lock, design, size, equiv, rtl, structure, crossings,
                    placement, macros, grid, routing, antenna, power,
                    corners, parasitics, clocks, sdc, constrained, exceptions
=========== ======= ===========================================================

Our own checks on E9's result:

* ``make timing-clock`` with C27u's extraction and the matcher's (M24)::

      PASS clock insertion: insertion/skew in ns from the clk pin: func slow_1p08V_125C 3.033/0.535,
        func typ_1p20V_25C 2.004/0.414, func fast_1p32V_m40C 1.405/0.342, shift slow_1p08V_125C 3.033/0.535,
        shift typ_1p20V_25C 2.004/0.414, shift fast_1p32V_m40C 1.405/0.342

* ``make check-outline``::

      check_outline: PASS utilization 52.4%, aspect 1.058, keep-out: 0 instances, 0 signal nets of 49841 routed,
        signal wires: 0 nets outside Metal1 to Metal5

The layout picture of E9's result is runs/layout_chip_c27_e9.png.

What is left
------------

``loc_start`` is the slot controller's combinational AND of its hold state,
the eight banks' ``bank_idle`` and the voter's ``busy`` (rtl/slot_ctrl.sv),
registered inside the matcher. Its cone reaches every bank north and south
of the matcher and the east column, and its 6.15 ns of data cross the
matcher once at least; the paths through the matcher's outputs and into its
other inputs have no slack to give it by clock skew. No sizing or repeater
reaches it, so it needs the RTL: the banks' idle flags registered before the
AND, or ``loc_start`` itself registered, both of which move it by a cycle
and need their proof that no bank leaves idle in the cycle between. The
other misses are paths whose nets each round changed and whose extraction
read 0.2 to 0.4 ns more than the estimate.

DRC on E8's finish (DR2)
------------------------

``signoff run signoff/chip.toml --only drc`` on a copy of E8's finished GDS,
whose fill lies on one raster (commit d9ad0cc), four jobs, 7,231 s: every
rule of the kit's decks passed, and the item that failed was the pending row
of DRC, under which nothing failed any more (it is removed). The same 1,042
Pad.fR markers inside the kit's black boxes were not counted. E9's GDS,
finished by the same script, has not been through the DRC deck.

Flat timing of E9's result
--------------------------

``make timing-flat`` with C27u's extraction of the chip and a sign-off
extraction of the matcher's M24 database (``signoff run signoff/match.toml
--only parasitics``), every net annotated::

    mode   corner            setup WNS        TNS   ends   hold WNS        TNS   ends   time   by views: setup, hold
    func   slow_1p08V_125C      -3.455  -1455.184    920      0.125      0.000      0    55s   -0.645, 0.125
    func   typ_1p20V_25C         1.008      0.000      0      0.104      0.000      0    46s   1.847, 0.104
    func   fast_1p32V_m40C       2.382      0.000      0     -0.009     -0.009      1    45s   2.382, -0.009
    shift  slow_1p08V_125C      19.486      0.000      0      0.125      0.000      0    45s   19.486, 0.125
    shift  typ_1p20V_25C        22.469      0.000      0      0.104      0.000      0    44s   22.753, 0.104
    shift  fast_1p32V_m40C      22.684      0.000      0     -0.009     -0.009      1    51s   22.798, -0.009
    FAIL flat timing: setup WNS -3.455 ns, hold WNS -0.009 ns over 2 modes and 3 corners

With the matcher's timing views the chip reads sign-off's -0.645 ns. Flat,
the worst paths lie inside the matcher: ``u_snapshot.snapshot_class[90]``
to ``first_accept[8]`` reads -3.455 ns through ``place18535`` (a buf_1 on
231 fF, 1.44 ns slew) and ``_44696_`` (a nor3_1 on 168 fF, 3.22 ns slew),
and the matcher's reset input buffer ``input40`` (a buf_2 on 405 fF)
leaves -0.466 ns of recovery at ``output_matched[2]``, where the matcher's
view reads +0.55 ns at its ``rst_n`` pin. The matcher's own whole run (M24)
met setup at +0.039 ns and every electrical limit on the same database.

The cause is in our own session script (scripts/timing_session.tcl), which
reads both levels' SPEFs, then the SDC, then both SPEFs again. Sourced alone
on these files, it leaves the matcher's net of ``_44696_/Y`` with 0.166 pF
of wire, where the SPEF gives 0.083 pF and a session that reads the SPEFs
once reads 0.083 pF: the matcher's SPEF, read a second time after the SDC,
adds to the first. A trial that read the matcher's SPEF only once left
1,408 loaded nets without parasitics (the top's second read drops them), so
it was not kept and the script is unchanged. Until the session reads each
level's parasitics exactly once, the flat figures of ``timing-flat`` and the
matcher's register arrivals in ``timing-clock`` (C27u's PASS included, and
the 1.93 ns of matcher insertion that the tree was balanced on, which came
from the same session) are in doubt. Run T8 on C15 showed the same kind of
gap (-3.443 ns flat against -2.844 ns).
