Runs
====

One row a run that decided something. Slack is at the slow corner with 5%
derates and the uncertainty in; placed runs use ideal clocks and estimated
wires. M runs are the matcher, C runs the chip, B and U the sign-off bench and
mutants, E the early checks, V coverage, X the four-state test, F the
figures check and W global routes on a saved database. Runs M1 to M6 and C1 to C4 used working states of
the RTL at 8 classes between commits 393f1ea and 03a8873.

===== ======= ======= ============== ========= ========= ======== ========== ===== ============================ ===============================
run   classes level   stage          WNS (ns)  TNS (ns)  hold     overflow   DRC   area                          record
===== ======= ======= ============== ========= ========= ======== ========== ===== ============================ ===============================
M1    8       match   detail place   -5.63     -1130     n/a      GP 0.194   n/r   675,018 um2, 62%             match_m1_first_placement.rst
M2    8       match   detail place   -2.14     -552      n/a      GP 0.193   n/r   39,723 cells                 match_m1_first_placement.rst
M3    8       match   detail place   -0.75     -10.6     n/a      GP 0.193   n/r   44,104 cells, 51.5% start    match_m1_first_placement.rst
M4    8       match   detail place   -0.61     -14.5     n/a      n/a        n/r   62.5%                        match_m4_m6_flow.rst
M6    8       match   detail place   -0.24     -2.5      +0.38    GR 1 tile  n/r   63.3%                        match_m4_m6_flow.rst
C1    8       chip    detail place   -1.38     n/a       n/a      GP 0.193   n/r   n/a                          chip_c1_c4.rst
C4    8       chip    detail place   +0.02     0         -0.09    GP 0.194   n/r   51.8% start, die 2810 x 2556 chip_c1_c4.rst
M7    4       match   detail place   +0.09     0         +0.35    GP 0.194   n/r   490,587 um2, 61%             match_m7_chip_c5_four_classes.rst
M8    4       match   global route   +0.001    0         n/a      GR 3260    n/r   after tree and repair        match_m8_global_route.rst
C5    4       chip    detail place   +0.30     0         -0.14    GP 0.195   n/r   51.5% start, die 2761 x 2371 match_m7_chip_c5_four_classes.rst
B1    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   18 of 18 items               bench_b1_mutants.rst
U1    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   19 of 30, 18 of 20 caught    bench_b1_mutants.rst
U2    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   22 of 30, 19 of 20 caught    bench_b1_mutants.rst
K1    4       card    RTL, 3 copies  n/a       n/a       n/a      n/a        n/a   159 of 159, latency 61.6     card_k1_k2.rst
K2    4       card    RTL, 33-cycle  n/a       n/a       n/a      n/a        n/a   77 of 78 (R3 rejoin 6 > 4)   card_k1_k2.rst
E1    4       both    early checks   n/a       n/a       n/a      n/a        n/a   lock, sdc, constrained pass  (this table)
V1    4       chip    RTL coverage   n/a       n/a       n/a      n/a        n/a   lines 99.8%, branches 97.6%  coverage_v1_v2.rst
V2    4       chip    RTL coverage   n/a       n/a       n/a      n/a        n/a   lines 99.8%, branches 97.8%  coverage_v1_v2.rst
B2    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   18 of 18 items               coverage_v1_v2.rst
X1    4       chip    RTL, Icarus    n/a       n/a       n/a      n/a        n/a   no X at pins, bad copy fails coverage_v1_v2.rst
F1    4       chip    bench, card    n/a       n/a       n/a      n/a        n/a   32.0 cycles, latency 62      coverage_v1_v2.rst
M9    4       match   routed         -0.926    -89.5     +0.050   GR 0       0     40% start, 1277 x 805 core   match_m9_m12_routed.rst
M10   4       match   ECO, dropped   -0.921    -99.0     n/a      n/a        0     recovery -0.868 (buf_1)      match_m9_m12_routed.rst
M11   4       match   ECO round 1    -0.376    -13.56    n/a      n/a        0     82 endpoints miss            match_m9_m12_routed.rst
M12   4       match   ECO round 2    -0.259    -4.61     +0.058   n/a        0     whole run: FAIL, 24 pass     match_m9_m12_routed.rst
C9    4       chip    global route   n/a       n/a       +0.05    GR 3969    n/r   rebuilt with M12 views       chip_c6_c8_routing.rst
T1    4       cases   own checks     n/a       n/a       n/a      n/a        n/a   timing checks fail on cases  (this table)
S1    4       chip    scan flush     n/a       n/a       n/a      n/a        n/a   6 chains of 1459 to 1461     (this table)
T2    4       chip    own checks     n/a       n/a       n/a      n/a        n/a   outline 51.9%, cases fail    (this table)
C6    4       chip    global route   n/a       n/a       -6.71    GR ~20000  n/r   probe, placed matcher views  chip_c6_c8_routing.rst
C7    4       chip    global route   -0.08     -17.1     +0.05    GR ~4500   n/r   after tree and hold, est.    chip_c6_c8_routing.rst
C8    4       chip    global route   n/a       n/a       n/a      GR ~15000  n/r   channel blockages, dropped   chip_c6_c8_routing.rst
C10A  4       chip    global route   n/a       n/a       +0.05    GR 3775    n/r   west opening 120, gap 80     chip_c10_c11_routing.rst
C10B  4       chip    global route   n/a       n/a       +0.05    GR 6042    n/r   as A, matcher share 0.55     chip_c10_c11_routing.rst
C10C  4       chip    global route   n/a       n/a       +0.05    GR 4739    n/r   opening 80, gap 120, 0.5     chip_c10_c11_routing.rst
C10D  4       chip    global route   n/a       n/a       +0.05    GR 2687    n/r   bands 120 um, 51.2% start    chip_c10_c11_routing.rst
C10E  4       chip    global route   n/a       n/a       n/a      GR 3748    n/r   bands 100 um                 chip_c10_c11_routing.rst
C11   4       chip    routed, whole  -8.250    -1704     -3.305   GR 11      0     die 2586 x 2549, 51.2%       chip_c10_c11_routing.rst
C11b  4       chip    C11, new SDC   -8.209    -1674     -1.845   n/a        n/a   crossings, sdc pass          chip_c10_c11_routing.rst
S2    4       chip    scan flush     n/a       n/a       n/a      n/a        n/a   6 chains of 1459 to 1461     chip_c10_c11_routing.rst
T3    4       chip    flat timing    -8.208    n/a       -1.851   n/a        n/a   shift hold -1.851 ns (slow)  chip_c10_c11_routing.rst
P1    4       chip    own checks     n/a       n/a       n/a      n/a        n/a   outline, keep-out, TM2 pass  chip_c10_c11_routing.rst
G1    4       match   gatesim trace  n/a       n/a       n/a      n/a        n/a   random start traced          chip_c10_c11_routing.rst
C12   4       chip    global route   -0.780    -22.9     n/a      GR 11      n/r   repair at global route, est. chip_c10_c11_routing.rst
G2    4       both    gatesim trace  n/a       n/a       n/a      n/a        n/a   old netlists, new RTL 44/44  gatesim_g2.rst
G3    4       both    gatesim synth  n/a       n/a       n/a      n/a        n/a   new synth netlists pass      gatesim_g2.rst
K4    4       card    RTL, 2 live    n/a       n/a       n/a      n/a        n/a   187 of 187, s4 28 of 28      card_s4.rst
B3    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   18 of 18 items               card_s4.rst
B5    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19 of 19 items, 12 runs      bench_u3_mutants.rst
U3    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   22 of 30, 19 of 20 caught    bench_u3_mutants.rst
H1    4       chip    hand-off       n/a       n/a       -0.35    n/a        n/a   views read back, pad timing  (this table)
T4    4       chip    clock tree     n/a       n/a       n/a      n/a        n/r   clk 3.411 ns, skew 1.659     chip_clock_t4.rst
T5    4       chip    clock tree     +0.021    n/a       +0.05    n/a        n/r   clk 3.184, skew 0.546 no div chip_clock_t4.rst
S3    4       chip    scan, placed   n/a       n/a       n/a      n/a        n/a   6 x 1460, pads to matcher    chip_p2_fill_scan.rst
P2    4       chip    finish, fill   n/a       n/a       n/a      n/a        14    global densities pass        chip_p2_fill_scan.rst
D1    4       chip    current dens.  n/a       n/a       n/a      n/a        n/a   774,933 matched, 43.6%       chip_p2_fill_scan.rst
C13   4       chip    global route   -2.124    -353.8    +0.05    GR 1532    n/r   regions, east in band, est.  chip_c13_regions.rst
C13b  4       chip    global route   -0.839    -14.9     +0.05    GR 0       n/r   east column, own trunk, est. chip_c13_regions.rst
K5    4       card    RTL, R4 x12    n/a       n/a       n/a      n/a        n/a   10 of 12 seeds (3, 11 miss)  card_r3_r4.rst
K6    4       card    RTL, R2/R3     n/a       n/a       n/a      n/a        n/a   24 of 24 runs, 1 slot        card_r3_r4.rst
K7    4       card    RTL, 3 copies  n/a       n/a       n/a      n/a        n/a   205 of 205, s4 46 of 46      card_s4_review.rst
B4    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   18 of 19 (ecc_queue timing)  card_s4_review.rst
B6    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19 of 19, voter 60 of 60     card_s4_review.rst
M13   4       match   routed         -0.199    -1.454    +0.018   GR 0       0     1333 x 771 core, clk 1.59 ns match_m13.rst
M14   4       match   ECO round 1    -0.00     -0.00     +0.04    n/a        0     ECO on sign-off's SPEF       match_m13.rst
M15   4       match   ECO 2, whole   +0.039    0         +0.038   n/a        0     whole run: FAIL, 22 pass     match_m13.rst
M16   4       match   M15 refilled   n/a       n/a       n/a      n/a        0     decks: DRC TM2.c only        match_m13.rst
T6    4       chip    clock tree     -0.419    -2.9      n/r      n/a        n/r   skew 1.635 func, 1.777 shift chip_clock_t6.rst
T7    4       chip    clock tree     -2.105    -51.9     n/r      n/a        n/r   3.276 / 0.471 ns, both modes chip_clock_t6.rst
E2    4       chip    ECO on C11     -3.961    -164.6    -0.388   n/a        0     sizing; antenna round fails  (this table)
C14   4       chip    global route   -1.965    -140.4    +0.05    GR 0       n/r   die 2586 x 2515, 52.6%, est. chip_c13_regions.rst
M17   4       match   routed, final  +0.041    0         +0.034   n/a        2     drc AFil.g, TM2.c; rest pass (this table)
U4    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   26 of 30, 18 of 20 caught    bench_u4_mutants.rst
E3    4       chip    ECO on C11     -4.38     -428.8    -0.01    n/a        0     118 hold, 127 diodes, GDS    chip_e3_eco.rst
M18   4       match   M17 refilled   +0.041    0         +0.034   n/a        1     whole run OPEN, TM2.c only   chip_c15.rst
C15   4       chip    global route   -0.694    -17.2     +0.05    GR 0       n/r   die 2589 x 2515, 53.0%, est. chip_c15.rst
C15   4       chip    routed, whole  -2.844    -634.1    -0.801   n/a        n/a   sign-off run, see record     chip_c15.rst
C15b  4       chip    routed, 4 chk  n/a       n/a       n/a      n/a        n/a   equiv, rtl, gatesim, clocks  chip_c15.rst
C16   4       chip    global route   -0.590    -17.8     +0.05    GR 0       n/r   C15 with fitted wire RC      chip_c15.rst
E4    4       chip    ECO on C15     -1.85     -67       +0.05    n/a        n/r   route did not converge       chip_c15.rst
L1    4       chip    C15, pin latch n/a       n/a       +2.81    n/a        n/a   pins: setup +1.01, estimates chip_l1_pin_latch.rst
B7    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19 of 19 items               bench_b7_u5.rst
U5    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   bars pass, 7 survivors       bench_b7_u5.rst
K8    4       card    RTL, 3 copies  n/a       n/a       n/a      n/a        n/a   205 of 205, latency 62.1     bench_b7_u5.rst
T8    4       chip    flat timing    -3.443    -2348     -1.201   n/a        n/a   C15 and M18, 0 unannotated   chip_t8_flat_timing.rst
P3    4       chip    ports, trial   n/a       n/a       n/a      n/a        0     C15, ports on Metal5 pins    chip_p3_ports.rst
K10   4       card    RTL, RR1-RR4   n/a       n/a       n/a      n/a        n/a   R4 12 of 12, RR1, RR3, RR4   card_rr_k10.rst
U7    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   26 of 30, 19 of 20 caught    card_rr_k10.rst
M19   4       match   routed, whole  +0.039    0         +0.034   n/a        0     TopMetal2 46.2%, edge pins   match_m19_tm2.rst
C18   4       chip    floorplan      n/a       n/a       n/a      n/a        n/r   62 stubs on straps of M19    match_m19_tm2.rst
C17   4       chip    global route   -2.025    -19.2     +0.05    GR 0       n/r   old RTL, new flow; 52.4%     chip_c17.rst
C19   4       chip    global route   -2.13     -477.5    -0.03    GR 0       n/r   final RTL, 6.687 mm2, 52.4%  chip_c19_build.rst
M21   4       match   routed, whole  +0.039    0         +0.034   n/a        0     FAIL: gatesim 18 of 22       match_m21.rst
M22   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 27 checks      match_m21.rst
C20   4       chip    global route   -0.18     -0.55     -0.04    GR 0       n/r   6.707 mm2; tree 2.836 ns     chip_c20.rst
C20   4       chip    routed, ECO    -0.36     -0.72     +0.05    n/a        1,062 before: -0.82; route refused   chip_c20.rst
C21   4       chip    routed         -0.18     -0.55     -0.04    GR 0       n/r   C20 again to chip-final      chip_c20.rst
B8    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19 of 19 items               bench_b8_u6.rst
U6    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   bars pass, 8 survivors       bench_b8_u6.rst
K9    4       card    RTL, 3 copies  n/a       n/a       n/a      n/a        n/a   205 of 205, latency 62.1     bench_b8_u6.rst
X2    4       chip    RTL, Icarus    n/a       n/a       n/a      n/a        n/a   no X at pins, bad copy fails bench_b8_u6.rst
B9    4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19 of 19 items               bench_b9_u8.rst
U8    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   26 of 30, 17 of 20 caught    bench_b9_u8.rst
K11   4       card    RTL, 3 copies  n/a       n/a       n/a      n/a        n/a   273 of 273, latency 62.1     bench_b9_u8.rst
X3    4       chip    RTL, Icarus    n/a       n/a       n/a      n/a        n/a   no X at pins, bad copy fails bench_b9_u8.rst
B10   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19 of 19, starts 38 of 52    bench_b10.rst
B11   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19 of 19, starts 52 of 52    bench_b10.rst
D2    4       voter   synth, no wire n/a       n/a       n/a      n/a        n/a   pending 3.89 to 2.68 ns      voter_d2_pending.rst
Q1    4       voter   RTL equiv      n/a       n/a       n/a      n/a        n/a   k-induction, no cycle moved  voter_d2_pending.rst
B12   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19 of 19, make bench 13/13   voter_d2_pending.rst
U9    4       chip    RTL mutants    n/a       n/a       n/a      n/a        n/a   26 of 30, 17 of 20 caught    voter_d2_pending.rst
K12   4       card    RTL, 3 copies  n/a       n/a       n/a      n/a        n/a   280 of 280, latency 62.1     voter_d2_pending.rst
X4    4       chip    RTL, Icarus    n/a       n/a       n/a      n/a        n/a   no X at pins, bad copy fails voter_d2_pending.rst
C22   4       chip    global route   -0.68     -8.38     n/r      GR 0       n/r   trial; flow fixes, C20 voter chip_c22_c24.rst
C23   4       chip    global route   -0.55     -1.25     n/r      GR 1       n/r   voter D2; at undo_now_any    chip_c22_c24.rst
C24   4       chip    after tree     -0.22     -2.66     +0.05    n/a        n/r   6.695 mm2; tree 2.900 ns     chip_c22_c24.rst
C24   4       chip    global route   n/r       n/r       n/r      GR 3353    n/r   stopped before its repair    chip_c22_c24.rst
H2    4       chip    hold sessions  -0.014    -0.039    +0.051   n/a        n/r   C24 tree; was -0.221 ns      chip_c22_c24.rst
C25a  4       chip    floorplan      n/a       n/a       n/a      n/a        n/r   west share 0.15: grid fails  chip_c25.rst
C25b  4       chip    global place   n/a       n/a       n/a      n/a        n/r   share 0.18, band: GPL-0305   chip_c25.rst
C25c  4       chip    global place   n/a       n/a       n/a      n/a        n/r   share 0.18: GPL-0305         chip_c25.rst
W1    4       chip    global route   n/a       n/a       n/a      GR 1352    n/r   C24 tree, flow's capacity    chip_c25.rst
W2    4       chip    global route   n/a       n/a       n/a      GR 0       n/r   C24 tree, M4/M5 free         chip_c25.rst
W3    4       chip    global route   n/a       n/a       n/a      GR 0       n/r   C24 tree, all layers freer   chip_c25.rst
B13   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   169 of 169, seeds 1 to 12    bench_b13_resets.rst
B14   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   28 of 28 resets, 9 bad fail  bench_b13_resets.rst
M23   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c25.rst
C25   4       chip    global route   0.00      0.00      n/r      GR 0       n/r   C24 placement, M4/M5 free    chip_c25.rst
C25   4       chip    detail route   n/r       n/r       n/r      n/a        0     22 passes; antennas stopped  chip_c25.rst
M24   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c26.rst
C26a  4       chip    global route   0.00      0.00      n/r      GR 0       n/r   antennas after GR repair     chip_c26.rst
C26b  4       chip    global route   n/r       n/r       n/r      GR 0       n/r   antennas first: EST-0104     chip_c26.rst
C26p  4       chip    GR netlist     n/a       n/a       n/a      n/a        n/a   8 sign-off checks pass       chip_c26.rst
C26   4       chip    global route   -1.378    -1.64     n/r      GR 0       n/r   = C26a; slow alone           chip_c26.rst
X5    4       both    C26a netlists  n/a       n/a       n/a      n/a        n/a   no X at pins, bad copy fails (this table)
C26   4       chip    detail route   n/r       n/r       n/r      n/a        0     28 passes, 2 h 17 min        chip_c26.rst
C26   4       chip    routed         -1.459    -55.74    -0.09    n/a        0     sign-off extraction, pre-ECO chip_c26.rst
E5    4       chip    ECO on C26     -1.04     -2.96     +0.05    GR 1875    n/r   278 guides in pad ring: stop chip_c26.rst
C27   4       chip    global route   +0.11     0.00      +0.05    GR 0       n/r   4-cut stacks; slow alone     chip_c27.rst
C27   4       chip    detail route   n/r       n/r       n/r      n/a        0     9 passes, 47.5 min           chip_c27.rst
C27   4       chip    routed         -0.96     -38.20    -0.09    n/a        0     sign-off extraction, pre-ECO chip_c27.rst
E6    4       chip    ECO on C27     -0.55     -0.71     +0.05    GR 0       0     own estimate; antennas clean chip_c27.rst
C27s  4       chip    after ECO      -1.418    -59.63    +0.027   n/a        0     setup open; hold, clocks met chip_c27.rst
E7t   4       chip    ECO trials     0.00      n/a       +0.05    n/a        n/r   est.; detour, moves, clock   chip_c27_eco.rst
E7    4       chip    ECO, 2 rounds  -0.89     -9.76     -0.01    GR 0       0     stopped: EST-0104, round 2   chip_c27_eco.rst
E8    4       chip    ECO, 2 rounds  -0.50     -0.51     +0.05    GR 0       0     own estimate, round 2        chip_c27_eco.rst
C27t  4       chip    after E8       -0.711    -5.45     -0.061   n/a        0     20 checks pass; slack open   chip_c27_eco.rst
DR1   4       chip    DRC on E6      n/a       n/a       n/a      n/a        1.5M  fill off the 5 nm grid       chip_c27_eco.rst
E9    4       chip    ECO, 3 rounds  -0.33     -0.33     +0.05    GR 0       0     own estimate, round 3        chip_c27_eco.rst
C27u  4       chip    after E9       -0.645    -3.51     -0.009   n/a        0     clock, outline checks pass   chip_c27_eco.rst
DR2   4       chip    DRC on E8      n/a       n/a       n/a      n/a        0     every rule met; 7,231 s      chip_c27_eco.rst
T9    4       chip    flat timing    -0.680    -3.85     -0.009   n/a        n/a   C27u+M24, SPEF read once     chip_t9_flat_timing.rst
M25   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c28.rst
C28   4       chip    routed         n/a       n/a       n/a      GR 0       0     die 2663 x 2515, 52.4%       chip_c28.rst
E10   4       chip    ECO, 3 rounds  -0.84     -7.92     n/a      n/a        0     2,881/817/389 rerouted       chip_c28.rst
C28s  4       chip    after E10      -0.980    -6.31     +0.051   n/a        0     clock skew 0.399 ns, PASS    chip_c28.rst
C29t  4       chip    global route   -0.01     -0.03     n/a      GR 0       n/r   joins, BIST copies, busy     chip_c28.rst
C29   4       chip    global route   -0.02     -0.03     n/a      GR 0       n/r   die 2662 x 2515, 52.0%       chip_c28.rst
C29   4       chip    routed         n/a       n/a       n/a      GR 0       0     3,782,557 um wire, 8 passes  chip_c29.rst
E11   4       chip    ECO, stopped   -1.61     -46.73    n/a      n/a        n/r   rounds ran away: 2 faults    chip_c29.rst
E11t  4       chip    ECO round 1    -0.18     n/a       n/a      n/a        n/r   trial of both fixes          chip_c29.rst
E12   4       chip    ECO, 3 rounds  -0.48     -8.11     n/a      n/a        n/r   2,426/833/219 rerouted       chip_c29.rst
B15   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   52+117 starts, 28 resets     chip_c29.rst
C29b  4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19/19, 27 of 30, 17 of 20    chip_c29.rst
C29s  4       chip    after E12      -0.539    n/a       +0.038   n/a        n/r   reports lost with machine    chip_c29.rst
B16   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   19/19, 27 of 30, 17 of 20    chip_c30.rst
M26   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c30.rst
C30   4       chip    routed         n/a       n/a       n/a      GR 0       0     die 2661 x 2515, 52.0%       chip_c30.rst
E13   4       chip    ECO, 3 rounds  -0.23     -1.03     n/a      n/a        n/r   2,634/715/314 rerouted       chip_c30.rst
C30s  4       chip    after E13      -0.592    -1.567    -0.009   n/a        n/r   27 checks pass, LVS passes   chip_c30.rst
K13   4       card    RTL, short     n/a       n/a       n/a      n/a        n/a   377 pass, T2 fails           chip_c31.rst
C31   4       chip    routed         n/a       n/a       n/a      GR 0       0     die 2663 x 2515, 52.0%       chip_c31.rst
C31s  4       chip    before ECO     -0.431    -6.853    -0.174   n/a        n/r   14 checks pass, 5 fail       chip_c31.rst
B17   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   bench, 26 of 30, 17 of 20    chip_c31.rst
M27   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c31.rst
B18   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   bench, 27 of 30, 17 of 20    bench_b18_mutants.rst
E14   4       chip    ECO, 3 rounds  -0.52     n/a       -0.07    n/a        n/r   n/r/671/191 rerouted         chip_c31.rst
C31e  4       chip    after E14      -0.029    -0.029    -0.007   n/a        n/r   4 single misses              chip_c31.rst
E15   4       chip    ECO, 4 rounds  -0.52     n/a       -0.07    n/a        n/r   2,299/671/206/94 rerouted    chip_c31.rst
C31f  4       chip    after E15      +0.077    0         -0.007   n/a        n/r   2 SRAM pins over             chip_c31.rst
C31g  4       chip    pins, buf_1    +0.077    0         -0.004   n/a        n/r   1 SRAM pin short             chip_c31.rst
C31h  4       chip    pins, delay    +0.077    0         +0.0077  n/a        n/r   8 checks pass                chip_c31.rst
M28   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c31.rst
C31w  4       chip    whole          +0.077    0         +0.0077  n/a        0     SIGNOFF OPEN, die area only  chip_c31.rst
B19   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   bench, 28 of 30, 17 of 20    chip_c33.rst
K15   4       card    RTL, short     n/a       n/a       n/a      n/a        n/a   431 pass, T2 and T3 pass     chip_c33.rst
K15l  4       card    RTL, long      n/a       n/a       n/a      n/a        n/a   887 pass, buffer at most 4   chip_c33.rst
K16   4       card    old RTL        n/a       n/a       n/a      n/a        n/a   T2, T3, S7, S8 fail          chip_c33.rst
M30   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c33.rst
C33   4       chip    routed         n/a       n/a       n/a      GR 0       0     die 2788 x 2515, 52.0%       chip_c33.rst
E17   4       chip    ECO, round 1   -0.55     -14.87    -0.05    n/a        0     2,360 rerouted, unfinished   chip_c33.rst
M31   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c34.rst
K17   4       card    RTL, open      n/a       n/a       n/a      n/a        n/a   T4, T5, T6 fail as expected  chip_c34.rst
C34   4       chip    routed         n/a       n/a       n/a      GR 0       0     die 2788 x 2515, 52.0%       chip_c34.rst
E18   4       chip    ECO, 4 rounds  -0.55     -14.87    -0.05    n/a        0     round 4 started at -0.44     chip_c34.rst
C34e  4       chip    after E18      -0.276    n/a       +0.0367  n/a        0     5 slew pins over             chip_c34.rst
C34p  4       chip    pins stage     -0.170    n/a       +0.0447  n/a        0     7 of 8 checks pass           chip_c34.rst
C34q  4       chip    pins, again    -0.403    n/a       +0.0447  n/a        0     worse, list withdrawn        chip_c34.rst
M32   4       match   routed, whole  +0.039    0         +0.034   n/a        0     SIGNOFF PASS, 28 checks      chip_c35.rst
C35   4       chip    routed         n/a       n/a       n/a      GR 0       0     die 2788 x 2515, 52.0%       chip_c35.rst
E19   4       chip    ECO, stopped   -0.55     -14.87    -0.05    n/a        0     C34's rounds, no pin stage   chip_c35.rst
C35a  4       chip    banks_ready    -0.227    n/a       n/a      n/a        n/a   after round 1, flop is _2    chip_c35.rst
C35r  4       chip    placement      n/a       n/a       n/a      n/a        n/a   areas to signoff.csv         chip_c35.rst
K18   4       card    RTL, short     n/a       n/a       n/a      n/a        n/a   446 pass, RR4.23 open        chip_c36.rst
K18l  4       card    RTL, long      n/a       n/a       n/a      n/a        n/a   1032 pass, queue at most 4   chip_c36.rst
B20   4       chip    RTL bench      n/a       n/a       n/a      n/a        n/a   bench, 27 of 30, 17 of 20    chip_c36.rst
C36   4       chip    global route   -0.51     -1.02     n/a      GR 0       n/r   die 2649 x 2515, 52.0%       chip_c36.rst
C36r  4       chip    detail route   n/a       n/a       n/a      n/a        30752 stopped in pass 4          chip_c36.rst
C36m  4       chip    global route   +0.29     0         n/a      GR 0       n/r   matcher 48 um west, trial    chip_c36.rst
===== ======= ======= ============== ========= ========= ======== ========== ===== ============================ ===============================

GP is the global placer's final overflow (its stopping target is 0.10 to
0.20); GR is global routing (without a clock tree up to M8). From M9 on, WNS,
TNS and hold of routed runs are sign-off's (``signoff run``, its extraction at
maximum RC for setup, minimum RC for hold), and DRC is the router's count;
C7's and C9's figures are the flow's estimates after the tree and hold repair, C10's hold and C12's setup the flow's estimates at global route; C11's are sign-off's (its hold figure is a scan path between unrelated clocks in mission mode, which the constraints now bound; T3 gives the functional figures). C13's and C13b's are the flow's estimates after the repair at global route, T4's and T5's the tree step's on C11's placed chip; H1's hold figure is the pin timing of the pad list on C11 (request pins, slow corner); P2's DRC count is the kit's density rules alone. M17 is the matcher rebuilt from synthesis on the RTL with the reset change of G2 (the matcher's RTL has not changed since), with the flow of M13 (before M15's ECO and fill changes): `signoff run --only lock,design,slack,clocks,electrical,gatesim,equiv,lvs,routing,antenna` passed every item, the gate-level bench from every start included; its one failing item was the pending row of the old gatesim miss, which matched nothing and is removed. The rest of its checks (M17b: placement, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, structure, crossings, rtl, size, drc) passed but drc, which fails global Activ density (AFil.g, the fill cells of M13's flow) and TopMetal2 density (TM2.c, a pending row). Neither run covered bench, coverage or mutants on M17. E2 is flow/chip/eco.tcl on C11's routed database with C11's sign-off extraction: its slow step sized 829 cells (setup -8.21 to -3.96 ns), its fast step found 241 hold endpoints and inserted nothing under the setup guard, and the detailed route of the 2,109 changed nets ended clean; the antenna round then stopped on DRT-0352 (input route guides congested). E3 is the same stage on the same database with hold repaired at both corners on sign-off's extraction and the routing in a session of its own; its figures are the flow's extraction of its routed result (do-6_report), not sign-off's, and it ran through three antenna rounds, fill and GDS with no router violation (chip_e3_eco.rst). n/a
means the run did not measure it, n/r that the run did not reach routing, so
no DRC count exists yet. E1 ran ``signoff run --early`` on M7's global
placement and on C5's synthesized netlist: lock, sdc, constrained and
exceptions pass on both levels.

The sizing of the class count is in sizing.rst. The pictures are generated
by scripts/layout_picture.py: layout_chip_placed.png from run C7's placed DEF
(the matcher's outline is left blank, since its LEF did not load with the
DEF), layout_match_routed.png from run M12's final DEF (cells and fill),
layout_chip_routed.png from run C11's final DEF with the matcher's LEF, and
layout_chip_c33_routed.png from run C33's routed DEF before its ECO, and
layout_chip_c34.png from C34's final DEF after its pin stage, the same way.

M12's whole ``signoff run signoff/match.toml --record`` (2,633 s of it DRC)
ended SIGNOFF FAIL with 24 checks passed and gatesim, slack and electrical
failed; its figures are in signoff.csv::

    setup_slack_ns=-0.25885 hold_slack_ns=0.05793 power_mw=22.707
    cell_area_um2=5.4329e+05 wire_length_um=2.8537e+06

T1 ran ``make timing-cases`` at commit 654ad38: on the small case in
tests/cases/timing each timing check failed as it must (flat timing setup
-6.714 ns and hold -2.739 ns, insertion and skew 7.048 ns, hold buffers 13.14%
of cell area, clock-path slew 0.168 ns over a 5 ps limit, and flat timing with
a SPEF missing refused to judge). The scan flush's broken copies, the
four-state test's broken copy and the figures check's bad logs fail in every
CI run (``ci-scan``, ``ci-xprop``, ``ci-card``).

T2 ran the physical checks' bad inputs at commit 654ad38, on C9's placed chip
and on generated GDS: the outline check found the cell and the wire moved into
the keep-out, the GDS keep-out check the Metal2 shape, and the TopMetal2 check
both close pairs of wide lines (its clean case passed). The current-density
case needs the IR run's files of a routed chip and was not run. On C9's placed
chip itself, ``make check-outline-placed`` passed: starting utilization 51.9%
of both levels' cells and the SRAMs, aspect 1.071, no instance in the
keep-out (wires not checked before routing).

X5 ran the four-state test on netlists written from C26a's database after
global route and from the matcher's routed database of the same build (``make
xprop-final`` and ``make xprop-final-bad``, Icarus with the kit's cell models).
The netlists gave the RTL's figures (1348 samples, 4 grant and 4
configuration frames, ``STATUS`` 0x0083), and the copy with the alarm flops'
resets tied off ended with ``XPROP FAIL: 790 errors``.

S1 flushed the six chains of C9's placed chip netlist with M12's routed
matcher netlist inside it (``make scan-chip``, Verilator): 1,460, 1,460,
1,459, 1,461, 1,460 and 1,460 flops, 257 to 259 bits checked a chain, none
wrong. M12's matcher netlist alone passed too (``make scan-match``).

M19 is the matcher rebuilt from synthesis with its own TopMetal2 straps, fill
and edge pins, and its figures are those of the whole ``signoff run``. Its one
failed item was the pending row of TopMetal2 density, under which nothing
failed any more, and the row is removed. C18 is the chip's floorplan and power
grid around M19's abstract, and it went no further.
