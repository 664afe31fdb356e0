Chip C15 and matcher M18: both levels on the final RTL
======================================================

C15 is the chip built from synthesis on the final RTL with the floorplan,
regions, clock structure, reset trees and hold sessions of C13b and C14, and
the views of the matcher M18. M18 is M17's routed matcher with the wide fill
cells placed again: M17's ECO had placed the narrow ones, which left the
block's Activ density at 32.9%. The refill (remove_fillers, then
filler_placement with sg13g2_fill_8, 4, 2 and 1) is the last step of the
matcher's ECO stage in flow/match/eco_timing.tcl, so the flow as committed
gives the same fill. The matcher's LEF, netlist and timing views did not
change (compared byte for byte).

Matcher M18
-----------

``signoff run signoff/match.toml -j 4 --record`` on M18 (excerpt in
match_m18_signoff.txt)::

    PASS  slack        42 of 42 items passed, 416 s
    PASS  gatesim      22 of 22 items passed, 2330 s
    OPEN  drc          3 of 4 items passed, 2352 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    PASS  mutants      2 of 2 items passed, 2492 s
    SIGNOFF OPEN match (not signed off): 26 passed; open: drc; ...

Setup +0.041 ns and hold +0.034 ns, power 21.9 mW. Global Activ density is
35.49% by a flat count of the filled GDS (AFil.g passes). The one open item is
TopMetal2 density: the block draws no TopMetal2, since the chip's TopMetal2
straps run over it.

Floorplan and placement
-----------------------

The final RTL's cells (top 34,789, matcher 27,603 logic cells, 1,031,867 um2
with scan flops) widened the core to 1899.36 um at 52.3% and the die to
6.539 mm2, over the outline goal. At 52.6% the die is 2589 x 2515 um
(6.511 mm2), core 1888.80 x 1814.40 um. The SPI registers now join the east
region, since their event counters count the voter's mismatches and, left
free on C14, 90 of their flops sat in the gaps between the SRAMs. The east
region holds 16,255 cells at 49.9% of its area.

Matcher reset
-------------

After the tree, setup failed by 0.815 ns at the matcher's ``rst_n`` pin. Its
timing view asks for 2.7 ns of recovery (the tree inside the block), the pin
sits on the block's west edge, and the core reset's synchronizer is east of
the block. As one leaf of the cluster tree the signal went from the
synchronizer's top buffer through a 0.79 pF star (1.49 ns slew at the next
buffer) and three more levels. flow/chip/reset_tree.tcl now takes a block's
reset pin out of the cluster tree and gives it a chain of buffers round the
nearer of the block's north and south edges, one every 300 um (8 buffers).

============================== ========== ==========
after the tree (estimates)     before     after
============================== ========== ==========
``u_match/rst_n`` slack        -0.815 ns  +0.432 ns
worst setup slack              -0.815 ns  -0.722 ns
============================== ========== ==========

Clock tree and hold
-------------------

The taps were balanced to 3.322 ns from the ``clk`` pin in six rounds (67
delay cells). On placement estimates the tree reads 3.074 to 3.500 ns over
every sink at the slow corner, skew 0.426 ns, the latest sinks being the
matcher's accept pointers; the matcher's registers lie 1.940 ns behind its
pin against the 1.93 ns in flow/chip/config.mk (measured with
``make timing-clock TIMING_STAGE=estimated`` on the tree's database and
M17's sign-off extraction). The hold sessions inserted 248 buffers (func,
slow, from -0.65 ns) and 116 (func, fast, from -0.89 ns); shift needed none.

Global route
------------

At 12 passes global routing left 208 overflows, all on five north-south nets
that it had taken straight over the matcher (the block's Metal2 to Metal5
capacity is zero). The overflow was still falling at the last pass (9,721 at
pass 4, 5,077 at pass 8, 206 at pass 12), so the flow now allows 30 passes,
after which none is left.

============================ ============== ==============
global route                 12 passes      30 passes
============================ ============== ==============
overflow                     208            0
setup after repair (est.)    -0.559 ns      -0.694 ns
endpoints failing            85             86
============================ ============== ==============

The failing paths after the repair at global route are the SPI queue read
(``q_read_bank`` through the mux of the eight banks to ``q_rdata``, nand3_1
gates driving long wires) and the voter (``release_differ`` to
``vote_move_class``, a sdfrbpq_1 and buf_1 driving 0.15 pF). The launch
clocks read up to 4.04 ns on global-route estimates, against 3.5 ns after
the tree.

Routing
-------

Detailed routing took 2 h 30 min on 8 threads (``5_2_route``: 8,973 s),
in four passes (the route and three antenna rounds for 224, 35 and 7 nets), and ended without violations. The picture
layout_chip_routed.png is C15's final DEF (scripts/layout_picture.py): bank
logic in the channels and bands, the east logic and the SPI registers in the
east column, the matcher green.

Sign-off
--------

``signoff run signoff/chip.toml -j 10 --record`` on C15 (excerpt in
chip_c15_signoff.txt). When this record was written, about 90 minutes in, lvs and drc (the
kit's maximum deck takes about two hours on one thread) and the level, goal
and record checks that follow them had not ended, so the run has no verdict
and wrote no figures. The checks that failed on C11 for the scan stitch
and the gate-level bench now pass: equiv, rtl and gatesim pass every item
but their stale pending rows, and crossings, coverage, mutants (26 of 30),
ir and power pass. Run C15b, ``signoff run signoff/chip.toml --only equiv,clocks,gatesim,rtl -j
4`` on C15 with those rows removed, passes all four::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  rtl          6 of 6 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 259 s
    PASS  clocks       25 of 25 items passed, 300 s

The misses:

=============================== =========== ====================================================
item                            C15         worst
=============================== =========== ====================================================
setup, func, slow               -2.844 ns   q_read_bank to q_rdata, 1,064 endpoints, TNS -634 ns
recovery, func, slow            -2.176 ns   chip reset tree to q_read_bank, 172 endpoints
hold, func, slow / fast         -0.158 ns   pb_data[1] to its capture flop, 4 endpoints
output hold, grant bus, fast    -0.801 ns   gnt_data[0] against gnt_clk, 7 of 15 pins
hold, shift, slow               -1.201 ns   pa_data[1] to the peer A capture flop, 29 endpoints
slew, slow                      314 pins    reset_1_1_4/A 5.289 ns (limit 2.507 ns)
capacitance, slow               57 pins     fanout5385/X 921.4 fF (limit 600 fF)
=============================== =========== ====================================================

The flow's estimate after the repair at global route read -0.694 ns; the
extraction reads long nets about half again heavier (reset_1_2_1 drives
1.38 pF extracted against 0.88 pF estimated), and weak gates (o21ai_1,
nand4_1) driving 0.1 to 0.16 pF of wire take 1.3 to 3.1 ns on the queue read
path. The chip still estimated wires with the platform's RC, while the
matcher has used RC fitted to sign-off's extraction since M13. The reset
trees' upper levels drive their children across the core in one star, and
the trees are held from the repair at global route.

Own checks on C15: ``scan-final`` passes (six chains of 1,463 and 1,464
flops, 257 or 258 bits checked a chain, 0 wrong, and a moved held pin fails
the flush); ``timing-hold`` passes (382 hold buffers, 0.47% of the
standard-cell area); ``check-keepout-gds`` and ``check-tm2`` pass;
``check-outline`` misses the starting utilization by 0.02 points (53.0%, see
signoff/pending); ``timing-clock`` fails (3.773 ns insertion at the grant
transmitter's divided clock, skew 0.854 ns in func and 1.017 ns in shift at
slow; the matcher 1.941 ns behind its pin against the flow's 1.93 ns);
``timing-flat`` fails (setup -3.443 ns, hold -1.184 ns in shift at slow) and
finds 143 nets of the chip's netlist without a net in sign-off's SPEF.

C16: C15 with the fitted wire RC
--------------------------------

C16 repeats C15 from placement with LAYER_PARASITICS_FILE set to the wire RC
fitted on the matcher (flow/common/wire_rc.tcl), for the flow's repairs,
tree, hold sessions and global route, on 4 threads. It stops at global
route. With the heavier estimates the repairs do more work earlier:

============================== =========== ===========
flow's estimate                C15         C16
============================== =========== ===========
after placement repair         -1.518 ns   -1.454 ns
after the tree and its repair  -0.713 ns   +0.001 ns
hold buffers, func slow/fast   248 / 116   208 / 143
global route overflow          0           0
after the repair at GR         -0.694 ns   -0.590 ns
endpoints failing at GR        86          124
============================== =========== ===========

The worst paths at C16's global route are the same queue read paths to
``q_rdata``: the eight banks' data and ready bits meet in one multiplexer
whose inputs lie up to 1.5 mm apart, which sizing alone cannot bring under
a cycle. C16 was not routed, so how well its estimate tracks sign-off at the
chip is not measured yet.

E4: the ECO stage on C15
------------------------

E4 is ``make chip-eco`` on a copy of C15 with C15's sign-off extraction
(build/orfs/chipE4, 4 threads). Its first two sessions, figures from their
logs on sign-off's SPEF:

============================== ============ ============
session                        before       after
============================== ============ ============
slow: setup WNS / TNS          -2.84 / -825 -1.85 / -67
slow: hold WNS                 -0.16        +0.05
fast: hold WNS                 -0.80        +0.05
============================== ============ ============

The slow session resized 921 cells and put 99 buffers on 134 nets
(repair_design, then repair_timing), and 9 hold buffers; the fast session
added 66 hold buffers and 23 delay cells ahead of the grant and
configuration pads. The route session then did not converge: the detailed
route of the changed nets stood at 432 to 639 violations from its tenth to
its 21st pass (shorts on Metal3 to Metal5, no congested guide), and it was
stopped there. With this many changed nets the stage's rule of keeping a
net's old guides unless a pin moved by more than one routing cell leaves
the router too little room; E3 on C11 changed fewer nets and routed clean.
No sign-off run has judged E4.
