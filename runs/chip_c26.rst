Chip C26: antennas at global route, and the sign-off build's detailed route
===========================================================================

C25 (runs/chip_c25.rst) routed without a violation after 22 passes in
3 h 42 min, and the flow's antenna repair after it then found 214
violations, inserted 401 diodes and routed the whole chip again from 15,694
violations; the build was stopped there. C26 keeps C25's synthesis,
floorplan, placement, tree and hold sessions (their stage keys are
unchanged) and moves the antenna repair to the global route.

Where C25's detailed route spent its time
-----------------------------------------

The router's first four passes took 34, 31, 32 and 27 minutes on eight
threads and left 44,740, 28,914, 26,912 and 5,143 violations. Its report
after the 5th pass (5_route_drc.rpt-5.rpt) lists 980 violations (699 shorts,
281 metal spacing): 974 of them lie in x 1,750 to 2,500 um and y 750 to
1,250 um, the same part of the east column where C24's global route
overflowed (runs/chip_c25.rst), many of them Metal2 shorts with the
supply via stacks under the TopMetal1 straps. The time goes to that one
crowded area; the rest of the chip routes in the first passes.

Global route runs
-----------------

===== ============================================== ==================================================
run   change (commit)                                result
===== ============================================== ==================================================
C26a  antennas repaired after the setup repair at    no overflow (as C25, 5,126,788 um). Setup repair as
      global route, ratio margin 30%, 5 passes; the  C25's: 0.00 ns on the two-corner estimate with the
      flow's repair after detailed routing skipped   forwarded outputs set aside. Antennas: 222
      (62b8242)                                      violations, 123 jumpers on 108 nets, 117, 197
                                                     diodes, 11, 5 jumpers, 6, 13 diodes, 0 (128
                                                     jumpers, 210 diodes in all). Stage 18.8 min.
C26b  antennas repaired ahead of the setup repair    the same global route, 5,126,788 um to the micron,
      and again after it; the most critical 10% of   so the critical-net preference changed nothing.
      the nets routed first (8ba1ff0)                Antennas 226 to 0 (136 jumpers, 215 diodes). The
                                                     setup repair after them stopped on EST-0104
                                                     (inconsistent parasitics state) in repair_design.
                                                     Reverted (01d0031).
C26   C26a again (01d0031), the sign-off build       the same log as C26a's, line for line; stage
                                                     18.2 min. Detailed route below.
===== ============================================== ==================================================

Slow corner alone on C26a's global route
----------------------------------------

The stage's session loads both corners, which mixes the forwarded clocks'
latencies, so C26a's 5_1_grt.odb was timed again with the slow corner
alone (cells, pads, SRAMs and the matcher's slow view, sdc/chip_flow.sdc,
the flow's wire RC and its global-route estimate):

* Worst setup slack -1.378 ns, TNS -1.64 ns. The worst endpoint is the
  forwarded grant bit ``gnt_data[4]``; then three voter flops,
  ``g_port[1].u_port/op_addr[2]`` at -0.211 ns, ``g_port[5].u_port/op_addr[0]``
  at -0.031 ns and ``marked_wait[4]`` at -0.021 ns. ``gnt_data[5]`` has
  +0.068 ns, every other forwarded output more than +0.7 ns.
* ``gnt_data[4]``: the net from the last repeater in the east column
  (``wire10453``, at 1,940 / 1,066 um) to the test multiplexer in the
  channel between banks 6 and 7 (``_39473_``, 1,125 / 703 um) has 4.65 mm of
  guides for 1.18 mm between its pins and carries 0.923 pF; the
  multiplexer's stage takes 2.819 ns. The guides run west along the band
  under the matcher, up its west side, round its north side and down the
  east column: the direct way, south through the east column's crowded
  part and west along the band, was full. The repair at global route never
  saw it, since it sets the forwarded outputs aside.
* 99 nets have over 1 mm more guide length than their pins' half perimeter,
  318 over 0.5 mm. Some of these must go round the matcher; they were not
  sorted further.

A slow-corner repair on a copy of that database (repair_timing -setup with a
0.05 ns margin, incremental global route, the ECO's cell limits) ended at
+0.053 ns with 8 resized cells, 3 buffers added, 2 removed and 6 pin swaps.
The incremental route could not restore ``net10452`` from its guides (GRT-0304:
the driver pin ``wire10453/X`` not covered) and routed it again at 0.196 pF,
which took ``gnt_data[4]`` to +0.978 ns. So the guides of that net, as saved,
do not reach its driver, and the 0.923 pF may be the estimate of a broken
guide rather than the route that detailed routing will draw. The routed chip
and sign-off's extraction will tell. The setup repair of the ECO's slow step
times the forwarded outputs on sign-off's slow extraction, one corner alone,
as this trial did.

Sign-off checks on the globally routed netlist (C26p)
-----------------------------------------------------

``signoff run signoff/chip.toml --only bench,coverage,mutants,gatesim,equiv,rtl,structure,crossings``,
with ``-D results`` on a folder holding C26's synthesized netlist and its
global-route database in place of the final one, four jobs:

=========== ========= ===================================================================
check       result    figures
=========== ========= ===================================================================
bench       PASS      19 of 19 items, 328 s
coverage    PASS      lines 99.84% (1,269 of 1,271), branches 98.66% (517 of 524), 721 s
mutants     PASS      26 of 30 (86.7%), control 17 of 20 (85%), 1,227 s
gatesim     PASS      24 of 24 items, 791 s
equiv       PASS      6 of 6 items, 280 s (scan_en and test_mode at 0)
rtl         PASS      6 of 6 items, 692 s
structure   PASS      7 of 7 items, 80 s
crossings   PASS      11 of 11 items, 89 s
=========== ========= ===================================================================

A second run with ``--only lock,design,size,placement,macros,grid,sdc,constrained,exceptions``
passed placement (3 of 3), grid (11 of 11), macros (11 of 11), size and
design. Its sdc, constrained and exceptions checks could not run, since
sign-off's extraction found no routed net in the global-route database.
None of this is a sign-off of the chip. The final netlist adds the ECO's
cells, and the whole run judges it again.

Matcher (M24)
-------------

``make signoff-match`` ran the matcher's whole sign-off run again on the
bench with the reset runs (commit 62b8242, its stage key follows the RTL,
bench, constraints and pending list): SIGNOFF PASS, 28 checks passed, setup
+0.039 ns, hold +0.034 ns, gatesim 22 of 22 items, mutants 2 of 2 items.
The checks of the tally that need no routed chip passed beside it
(bench-resets, bench-resets-bad, xprop, timing-cases, handoff-selftest,
figures).

The detailed route
------------------

``make signoff`` from commit 01d0031 on eight threads (the stage
chip-route, 14:21 to 16:39 UTC). The router's passes:

====== ========== ======================================================
pass   C26        C25
====== ========== ======================================================
0      46,860     44,740 (C26's pass took 24 min, C25's 34)
1      30,490     28,914
2      28,428     26,912
3      5,475      5,143
4      1,885      1,728
7      365        235
10     68
last   0 (28th)   0 (22nd)
====== ========== ======================================================

``detailed_route`` took 8,245 s (2 h 17 min, C25 13,688 s) and left
4,168,290 um of wire (Metal2 1,076,067, Metal3 1,526,125, Metal4 919,683,
Metal5 646,413) and 422,789 vias. The check after it, with the flow's
repair skipped::

    [INFO ANT-0002] Found 73 net violations.
    [INFO ANT-0001] Found 80 pin violations.

These go to the ECO's route step. C26 ran on eight threads with the
machine's other cores busy with the runs above for part of the time, so
the two routes' times compare only roughly. The layout picture of the
routed chip is runs/layout_chip_c26.png.

Estimate against extraction
---------------------------

``make estimate-vs-extraction EVE_RUN=C26`` (scripts/estimate_vs_extraction.tcl)
times C26 at the slow corner in mission mode twice: the global-route
database with the flow's fitted wire RC and its global-route estimate, as
the last repair saw it, and the routed database before the ECO with
sign-off's slow extraction (the ECO stage's own extraction). It lists the
ten longest routed signal nets and every net of 100 um or more on the
worst path of the extraction:

==================================  ====  ===========  ==================  ===================  =====
Net                                 Kind  Routed (um)  Estimate wire (fF)  Extracted wire (fF)  Ratio
==================================  ====  ===========  ==================  ===================  =====
``net10452``                        long  4422         920.8               879.2                0.95
``net6786``                         long  3385         697.0               740.1                1.06
``net3118``                         long  3006         629.1               740.7                1.18
``net6817``                         long  2887         606.8               677.1                1.12
``net6805``                         long  2867         536.7               638.4                1.19
``net7937``                         long  2864         607.4               518.4                0.85
``net7312``                         long  2809         585.0               623.7                1.07
``net6842``                         long  2807         539.8               581.4                1.08
``net6848``                         long  2754         595.0               637.8                1.07
``net6854``                         long  2745         581.4               656.6                1.13
``_38122_``                         path  210          33.8                44.4                 1.31
``_38121_``                         path  111          15.7                22.2                 1.42
``net4179``                         path  1555         292.6               340.7                1.16
``_29047_``                         path  658          107.3               146.2                1.36
``net4927``                         path  743          131.2               179.7                1.37
``_29045_``                         path  856          156.8               189.5                1.21
``net7554``                         path  268          36.8                60.5                 1.65
``net7557``                         path  356          62.1                88.1                 1.42
``_28944_``                         path  1123         237.9               259.1                1.09
``clknet_4_8_0_clk_tap_east0_net``  path  239          38.0                50.5                 1.33
``clknet_2_2_0_clk_tap_east0_net``  path  269          42.8                58.1                 1.36
``clknet_0_clk_tap_east0_net``      path  430          80.4                106.2                1.32
``clk_express_7_3_net``             path  1084         214.5               264.4                1.23
``clk_express_7_2_net``             path  564          131.3               65.4                 0.50
``clk_express_7_1_net``             path  569          126.0               101.4                0.81
``clk_express_6_1_net``             path  561          100.0               117.2                1.17
``clk_trunk_root_net``              path  713          115.0               114.5                1.00
==================================  ====  ===========  ==================  ===================  =====

Worst setup slack (func, slow): estimate -1.378 ns, extraction -1.459 ns.
At the extraction's worst endpoint ``u_core/u_voter/g_port[1].u_port/op_addr[2]$_DFFE_PN0P_/D``: estimate -0.211 ns, extraction -1.459 ns.

The long nets read within 20% of their estimate, so the fitted RC holds on
a wire that follows its guides. The worst path is the voter's
``op_addr[2]``, and its nets read 1.2 to 1.65 times their estimate: they run
through the east column, where detailed routing took its detours. That one
endpoint went from -0.211 ns on the estimate to -1.459 ns on the
extraction, while the worst slack of the two sessions differs by 0.08 ns
only (``gnt_data[4]`` on the estimate, the voter on the extraction).
``net10452``, the forwarded bit's net, was routed 4,422 um long, so its
detour is in the routed chip, not only in its guides.

The ECO (stopped)
-----------------

``make signoff`` went on to chip-final (5 min) and chip-eco, which stopped in
its global route (16:49 UTC):

============ ================================================== ========================================
step         change                                             result on sign-off's extraction
============ ================================================== ========================================
slow         repair_design: 86 resized, 52 buffers in 215 nets  setup -1.46 ns (TNS -55.74) to -1.04 ns
             (206 slew, 9 fanout violations); repair_timing:    (TNS -2.96) on 6 endpoints, the worst
             264 resized, 144 pin swaps; 4 hold buffers         ``gnt_data[4]``; RSZ-0075
                                                                ``makeBufferedNet failed`` on its path
fast         231 hold buffers                                   hold -0.04 to +0.05 ns (fast)
shift        47 hold buffers                                    hold -0.05 to +0.05 ns (shift, fast)
route        1,388 nets whose pins moved routed globally        1,875 overflows left at 0% reserve;
             at 0% reserve, the kept wires as obstacles         278 guides into the pad ring, stopped
============ ================================================== ========================================

The legalizer moved one of the slow step's new cells 323.6 um. New nets
such as ``net10504`` were routed through the east pad ring from its north to
its south end. The check on guides in the ring stopped the stage before
detailed routing, as it is meant to. In a trial route of ``net10452`` alone
on the routed database at 0% reserve, its guides came to 2,052 um, still
through the column's east edge at x = 2,311 to 2,333 um.

Both the detour of ``gnt_data[4]`` and the ECO's overflow come from one
shortage, vertical tracks in the east column between y = 750 and 1,250 um.
The next build frees the vertical tracks under the TopMetal1 straps
(run C27).

With sign-off's constraints of mission mode at the fast corner, the routed
chip before its ECO has setup +1.76 ns (``gnt_data[4]``) and hold -0.09 ns.
