Chip C27: via stacks of four cuts under the TopMetal1 straps
=============================================================

C26 (runs/chip_c26.rst) routed, but its worst setup path went round the
matcher and its ECO's reroute overflowed into the pad ring, both for want of
vertical tracks in the east column. The chip's grid joins the Metal1 rails
to the TopMetal1 straps (6 um wide, two to every 50 um) with stacked vias at
every row. At the strap's full width each stack had 14 cuts across, and its
pads on Metal2 to Metal5 were 5.62 um wide:

==================================== ======================== =======================
via of the Metal1 to TopMetal1 stack C26 (14 cuts)            C27 (-max_columns 4)
==================================== ======================== =======================
via1_2 to via4_5, pad width          5.62 um                  1.52 um
vertical tracks closed under straps  22% of Metal2 and Metal4 6% of Metal2 and Metal4
==================================== ======================== =======================

A Metal2 or Metal4 wire cannot pass a pad that sits at every row, so those
tracks were lost over the whole core. The stacks carry a few microamperes
each (the standard cells draw some tens of milliamperes over thousands of
stacks), so four cuts should change neither the drop nor the current density
by much. Sign-off's IR check and the current density check judge it on the
finished chip; neither has run on C27 yet. The change is one option in flow/chip/pdn.tcl
(``add_pdn_connect ... -max_columns 4``), commit 53b1f44.

Build
-----

``make chip-grt`` from chip-floorplan on, eight threads, 16:52 to 17:15 UTC:
floorplan 0.7 min, placement 10.0 min, tree 3.8 min, hold sessions 1.0 min,
global route 6.8 min.

======================================= ==================== ====================
figure                                  C26 (C25's stages)   C27
======================================= ==================== ====================
Metal2 / Metal4 capacity at global      503,073 / 702,991    572,611 / 791,916
route (routing cells' track crossings)
first global route                      198 s                62 s
global route wire length                5,126,788 um         4,854,895 um
layer use, Metal2 / 3 / 4 / 5           29.4 / 27.1 /        28.3 / 25.2 /
                                        17.1 / 9.5%          13.3 / 7.8%
setup repair at global route            two rounds, 0.00 ns  one round, +0.11 ns
(two corners, forwarded outputs aside)
slow corner alone, after antennas       -1.378 ns, TNS -1.64 +0.11 ns, TNS 0.00
``gnt_data[4]``, slow alone             -1.378 ns            +1.304 ns
nets over 1 mm / 0.5 mm longer than     99 / 318             92 / 240
their pins' half perimeter
antennas at global route                128 jumpers,         146 jumpers,
                                        210 diodes           164 diodes
tree balance target, delay cells        2.900 ns, 51         2.850 ns, 48
======================================= ==================== ====================

The hold sessions after the tree: func slow -0.58 to +0.05 ns (286
buffers), func fast -0.07 to +0.05 ns (123), shift slow +0.03 to +0.05 ns
(3), shift fast -0.04 to +0.05 ns (134). ``gnt_data[4]``'s path now runs
from its latch through one repeater (``wire6444``, 0.447 pF) to the test
multiplexer, where C26 needed four repeaters and a 0.923 pF detour.

Clock on the global-route database, with placement estimates
(``make timing-estimate timing-clock TIMING_STAGE=estimated``, the stock
wire RC, the matcher's placed database):

====== ====================== ======================
mode   insertion slow / typ / skew slow / typ / fast
       fast (ns)              (ns)
====== ====================== ======================
func   3.003 / 2.137 / 1.628  0.448 / 0.374 / 0.381
shift  3.003 / 2.137 / 1.628  0.566 / 0.513 / 0.511
====== ====================== ======================

The check itself fails there on the matcher's insertion (2.098 ns on its
placed database against the 1.930 ns that the tree was balanced on), which
the routed matcher's figures replace in the real check. Shift at the slow
corner is the closest to the 0.6 ns limit, as on C20.

Detailed route
--------------

``make signoff`` from commit b1ad5ea (the flow of 53b1f44; the stage keys
follow content, and the later commits are records), eight threads,
chip-route 17:17 to 18:05 UTC:

====== ========== ========== ==========
pass   C27        C26        C25
====== ========== ========== ==========
0      37,950     46,860     44,740
1      21,414     30,490     28,914
2      20,559     28,428     26,912
3      2,505      5,475      5,143
4      335        1,885      1,728
5      34         1,211      980
8      0          199
last   0 (9th)    0 (28th)   0 (22nd)
====== ========== ========== ==========

``detailed_route`` took 2,850 s (C26 8,245 s, C25 13,688 s). Pass 0 took
10 min 21 s (C26 24 min). 3,912,024 um of wire (Metal2 1,138,367, Metal3
1,413,779, Metal4 845,683, Metal5 514,193) and 389,748 vias. The check
after it::

    [INFO ANT-0002] Found 55 net violations.
    [INFO ANT-0001] Found 63 pin violations.

ECO
---

chip-final took 5 minutes, and the ECO stage (E6) started at 18:10 UTC on
sign-off's extraction of the routed chip:

============ ================================================ =========================================
step         change                                           result
============ ================================================ =========================================
slow         repair_design: 58 resized, 40 buffers in 152     setup -0.96 ns (TNS -38.20) to -0.55 ns
             nets; repair_timing: 135 resized, 66 pin swaps;  (TNS -0.71) on 2 endpoints, the worst
             9 hold buffers                                   ``u_core/u_match/loc_start`` from bank
                                                              0's ``read_valid`` (RSZ-0075 on its
                                                              drivers); hold at slow -0.09 to +0.06 ns
fast         209 hold buffers                                 hold -0.05 to +0.05 ns
shift        18 hold buffers                                  hold 0.00 to +0.05 ns
route        951 nets routed globally at 0% reserve,          no overflow, no guide in the pad ring;
             1,121 rerouted                                   detailed route 7,594, 1,462, 1,282, 29,
                                                              0 violations; 65 antenna violations
                                                              then repaired and routed again
============ ================================================ =========================================

The antenna rounds: 65 violations, routed clean in 5 passes, then 4,
routed clean, then none (``Antenna rounds: 2``). The stage ended at 18:44 UTC
(about 34 minutes).

The layout picture of the chip after its ECO is runs/layout_chip_c27.png.

Sign-off on the chip after its ECO (C27s)
-----------------------------------------

``signoff run signoff/chip.toml --only parasitics,slack,electrical,clocks,antenna``
on the ECO's 6_final.odb, seven jobs, its own output folder:

=========== ======= ===========================================================
check       result  figures
=========== ======= ===========================================================
parasitics  PASS    3 of 3 items
slack       OPEN    35 of 36 items. Setup in func at slow -1.418 ns, 106 of
                    13,208 endpoints, TNS -59.63 ns, from the voter's
                    ``phase_decrement`` to ``g_port[1].u_port/op_addr[2]``.
                    Setup at typical +1.90 ns, at fast +2.41 ns; shift +20.17
                    ns. Hold +0.160 / +0.105 / +0.027 ns (slow, typical, fast)
                    in both modes. Recovery +2.06 ns, removal +0.19 ns, output
                    setup +1.01 ns, output hold +1.87 ns at their worst corner
electrical  OPEN    15 of 19 items. At slow in both modes, slew over at one pin
                    (bank 0's SRAM ``A_DIN[23]``, 0.628 ns against 0.595 ns)
                    and capacitance over at one (``fanout10243/X``, 305.2 fF
                    against 300 fF)
clocks      PASS    19 of 19 items; latency 2.915 ns, port skew 0.429 ns
antenna     PASS    1 of 1 item
=========== ======= ===========================================================

The worst path runs through ``wire10244``, a buf_1 that drives 294 fF with a
1.858 ns slew and takes 1.393 ns. The ECO's sizing judged the chip on the
extraction made before it, and its reroute of 1,121 nets then gave the
changed nets new wires that no step timed again: after sizing the ECO's own
figure was -0.548 ns on 2 endpoints, and sign-off reads -1.418 ns on 106.

Our own ``timing-clock`` on the same result, with the chip's SPEF of C27s
and the matcher's of M24 (``make timing-clock`` with TIMING_CHIP_PARASITICS
on C27s's folder, flat across both levels)::

    FAIL clock insertion: insertion/skew in ns from the clk pin: func slow_1p08V_125C 2.969/0.643,
      func typ_1p20V_25C 1.900/0.417, func fast_1p32V_m40C 1.295/0.302, shift slow_1p08V_125C 2.969/0.696,
      shift typ_1p20V_25C 1.900/0.450, shift fast_1p32V_m40C 1.295/0.304
    func slow_1p08V_125C: skew 0.643 ns over 0.6 ns (u_core/g_bank[5].u_bank/u_sram/u_macro/A_CLK
      against u_core/u_match/u_snapshot.snapshot_class[673]$_DFF_PN0_/CLK)
    shift slow_1p08V_125C: skew 0.696 ns over 0.6 ns (u_core/g_bank[5].u_bank/u_sram/u_macro/A_CLK
      against u_core/u_xchg_rx_a/running_crc[5]$_DFFE_PN0P_/CLK)

Insertion is within 3.5 ns at every corner, and skew misses the 0.6 ns limit
at the slow corner only, in both modes, between bank 5's SRAM clock and the
earliest flops (the matcher's snapshot in func, peer A's receiver in shift).

Estimate against extraction
---------------------------

``make estimate-vs-extraction EVE_RUN=C27`` with CHIP_ECO_PARASITICS on a
copy of the slow SPEF that chip-eco's first extraction made of C27's routed
database before its ECO (run E7 of runs/chip_c27_eco.rst; the same database
as E6's), and C27's 5_1_grt.odb for the estimate. Since the ECO runs in
rounds, its folder holds the last round's extraction, so the target now
extracts the routed database before the ECO itself (sign-off's parasitics
check on 6_final_before_eco.odb); run so, it gave the same table to the
digit:

========================  ====  ===========  ==================  ===================  =====
Net                       Kind  Routed (um)  Estimate wire (fF)  Extracted wire (fF)  Ratio
========================  ====  ===========  ==================  ===================  =====
``net6707``               long  3393         679.0               702.6                1.03
``net6700``               long  3142         655.8               718.6                1.10
``net6641``               long  3060         625.9               688.8                1.10
``net6656``               long  3060         632.5               713.8                1.13
``net3081``               long  2980         622.2               726.5                1.17
``net6710``               long  2941         604.2               668.4                1.11
``net6660``               long  2811         585.3               646.0                1.10
``net6644``               long  2788         539.4               647.7                1.20
``net6672``               long  2783         587.4               692.9                1.18
``net7157``               long  2648         477.3               557.6                1.17
``_00697_``               path  469          86.8                107.2                1.23
``net2257``               path  193          37.5                49.7                 1.32
``_06428_``               path  112          16.8                25.2                 1.50
``net2890``               path  453          73.5                108.3                1.47
``net2891``               path  738          126.1               171.7                1.36
``_05080_``               path  312          56.4                78.7                 1.40
``net3516``               path  621          104.1               153.3                1.47
``_05029_``               path  177          24.5                42.5                 1.74
``_05003_``               path  225          37.9                54.2                 1.43
``_04997_``               path  170          29.5                36.3                 1.23
``net9348``               path  171          28.7                40.7                 1.42
``net7845``               path  311          45.1                66.0                 1.46
``net7846``               path  282          48.6                67.1                 1.38
``clk_trunk_west_1_net``  path  529          93.0                60.1                 0.65
``clk_trunk_fork_1_net``  path  623          97.8                85.5                 0.87
``clk_trunk_root_net``    path  721          98.9                125.7                1.27
========================  ====  ===========  ==================  ===================  =====

Worst setup slack (func, slow): estimate 0.112 ns, extraction -0.964 ns.
At the extraction's worst endpoint ``u_core/u_voter/source_pending[11]$_DFF_PN0_/D``: estimate 0.361 ns, extraction -0.964 ns.

The ten longest nets read 1.03 to 1.20 times their estimate (C26: 0.85 to
1.19). The worst path's nets read 1.23 to 1.74 times, the shortest the most:
the fitted RC is a per-length figure, and a short net's vias and pin
access add more than it counts. The worst endpoint, the voter's
``source_pending[11]``, went from +0.361 ns on the estimate to -0.964 ns on
the extraction. The ECO records (runs/chip_c27_eco.rst) found the other
half of the gap: nets between the banks north and south of the matcher are
estimated straight over it and routed round it.

Open
----

* Clock skew at slow: 0.643 ns (func) and 0.696 ns (shift), bank 5's SRAM
  clock the latest.
* A second ECO round on the ECO's own result, extracted again, as the
  matcher's flow does, and a look at why the repairs leave a buf_1 on
  294 fF in the voter's path.
* The finish and the whole sign-off run (DRC, LVS, IR and the rest).
* The path from bank 0's ``read_valid`` to the matcher's ``loc_start`` pin,
  which the ECO's sizing could not buffer (-0.548 ns before the reroute).
