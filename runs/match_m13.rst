Matcher M13: flatter outline, fitted wire RC, flatter tree
==========================================================

M13 rebuilds the matcher from synthesis with four changes, then closes it
with the scripted ECO (``make match-eco``, two rounds) and a whole
``signoff run signoff/match.toml``. Every step ran at 6 threads.

* The outline is flatter: aspect 1.73 in place of 1.6, so the core is
  1333.44 x 771.12 um (from 1277.28 x 805.14) at the same 40% utilization.
* The flow's wire RC is fitted to sign-off's extraction
  (flow/match/wire_rc.tcl, LAYER_PARASITICS_FILE).
* The clock tree has trunk buffers 300 um apart (CTS_BUF_DISTANCE, from 100),
  and buffers over the fanout limit of 8 get a level of split buffers after
  the tree (flow/match/clock_fanout.tcl).
* The GDS carries its own metal fill (scripts/metal_fill.py), and the wider
  fill cells (``sg13g2_fill_8``, ``sg13g2_fill_4``) fill the rows, so the
  density rules run and pass at the matcher's level.

Wire RC
-------

M9 to M12 closed on the flow's estimates and then missed setup at sign-off by
0.9 ns (M9), because the estimates used the platform's layer values. We
compared them net by net with sign-off's slow-corner extraction of M12's
routed database (``scripts/wire_rc.py``, estimates from
``estimate_parasitics -spef_file``). The platform gives Metal5 0.086 fF/um
where the extraction has 0.236 fF/um, and long nets run on Metal5. It also
gives the wires 0.6 to 2.5 ohm/um where the extraction has 0.44 ohm/um and
20 ohm a cut.

A fit to the routed lengths gives the extraction's own values (Metal2 to
Metal5 at 0.163, 0.195, 0.193 and 0.236 fF/um). Global routes are 12 to 22%
longer than the wires, and short nets most, so with those values the
global-route estimate read setup 0.28 ns worse than sign-off on M12. The
committed values lie between the fit to the wires and the fit to the global
routes (Metal2 to Metal5 at 0.129, 0.177, 0.184 and 0.232 fF/um), which makes
the capacitance summed over all nets agree and the worst slack agree within
0.02 ns.

================================ ============ ============= ============
M12, slow corner                 platform RC  fitted RC     extraction
================================ ============ ============= ============
extraction / global-route C      1.23         0.99          1
extraction / placement C (long)  1.26         1.00          1
worst setup, global-route est.   +0.01 ns     -0.24 ns      -0.26 ns
worst setup, placement est.      +0.31 ns     -0.35 ns      -0.26 ns
================================ ============ ============= ============

The capacitance rows sum over all signal nets for the global route and over
the nets of 100 um and more for placement. The fast corner gets 0.786 of the
slow values, the ratio of the extraction's corners.

On M13 itself the flow's repair at global route ended at -0.003 ns, and
sign-off read -0.199 ns on the routed database before the ECO (M9: +0.001 ns
in the flow, -0.926 ns at sign-off).

Clock tree
----------

With 100 um between trunk buffers the tree builder put a buffer on each side
of most branch points, and the latest flop of the placed M13 came at 2.08 ns
(placement estimates). At 300 um it came at 1.75 ns, and at 600 um at 1.78 ns.
The longer distance leaves some branch points without a buffer, and each bank
tree's root then drove 32 leaf buffers. Copies of that root beside it loaded
the clock gate's weak output (latest flop 1.91 ns), so the split buffers form
a new level at the middle of their groups of 8 instead (1.68 ns). Options
``-delay_buffer_derate``, ``-balance_levels`` and ``-sink_clustering_levels``
left the tree unchanged.

Sign-off's figures at the slow corner::

    clock_latency_ns 1.5936  clock_skew_ns 0.2783  port_skew_ns 0.1627

against 1.9664, 0.3228 and 0.1766 on M12. The tree still has four delay
buffers (0.48 ns) ahead of the ungated registers, which the tree builder adds
to balance them against the gated banks, snapshot and pointers.

Setup and the ECO
-----------------

Before the ECO, sign-off found 20 endpoints short by up to 0.199 ns, in the
accept cycle and its neighbours::

    fail setup/func/slow_1p08V_125C: -0.19902 ns (at least 0), accept_top[28]$_DFFE_PN0P_/Q
         to first_accept[10]$_DFFE_PN0P_/D; 20 of 6296 endpoints miss, by 1.454 ns in all

The worst path has 25 stages, and two single-drive gates on long nets take
1.9 ns of it::

     1   79.6691    1.0987    1.0010    4.2311 v _44448_/Y (sg13g2_nand3b_1)
     1  116.2358    1.0740    0.8648    7.9017 v _55714_/Y (sg13g2_nand2_1)

Both nets came out longer in detailed routing than in the global route that
the flow last repaired on. The logic depth itself is what the RTL gives (a
round-robin pick and the transposed class search in one cycle), and the RTL is
frozen, so the ECO sizes these drivers against sign-off's own extraction.

The ECO (``make match-eco``) ran two rounds, each on sign-off's extraction of
the round before (runs M14 and M15):

===== ================================ ======================== =============
round edits                            setup in the ECO session nets rerouted
===== ================================ ======================== =============
M14   12 scan port buffers, 2 drivers  -0.20 to +0.107 ns       118
      over 300 fF one size up, 23
      resized, 13 pin swaps, 1 hold
      buffer, 2 antenna diodes
M15   1 resized, 10 pin swaps          -0.00 to +0.108 ns       20
===== ================================ ======================== =============

The ECO put back only the narrow fill cells, which took Activ from 35.5% to
32.9% and broke AFil.g in M15's whole run. It now places the wide ones too,
and M16 is M15 with its fill cells placed again that way (no wire changed).

Sign-off
--------

M15 went through a whole ``signoff run signoff/match.toml -j 6`` (3,594 s of
it DRC). It ended SIGNOFF FAIL with 22 checks passed (bench, coverage,
mutants, equiv, rtl, crossings, routing, antenna, lvs, ir, clocks, sdc and
constrained among them) and gatesim open on its pending row. Setup, hold and
the electrical limits pass, and slack and electrical fail only because their
pending rows from M12 now match nothing::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         match:slack:setup/func/slow_1p08V_125C: remove the row

Two density rules fail in DRC, and no other rule::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

AFil.g is the ECO's fill (above). TM2.c cannot pass at this level: TopMetal2
over the matcher is the top's straps, so the block draws none, and the rule
is met at the top. The record check fails because runs/signoff.csv still
holds M12's figures, since this run was made without ``--record``.

========================== ================ ================ =================
slow corner unless named   M12              M13 (before ECO) M15
========================== ================ ================ =================
core                       1277.28 x 805.14 1333.44 x 771.12 1333.44 x 771.12
setup, slow                -0.259 ns (52)   -0.199 ns (20)   +0.039 ns
setup, typical / fast      +1.141 / +1.660  +1.244 / +1.713  +1.243 / +1.716
hold, slow / fast          +0.155 / +0.058  +0.117 / +0.018  +0.196 / +0.038
clock latency / skew       1.966 / 0.323    1.594 / 0.278    1.595 / 0.277
port skew                  0.177 ns         0.163 ns         0.162 ns
capacitance over limit     1 pin            2 pins           0
ports without a buffer     0 (after ECO)    12               0
cell area                  543,295 um2      n/a              565,922 um2
wire length                2.854 m          n/a              3.003 m
power                      22.71 mW         n/a              21.43 mW
static IR drop             within 1%        n/a              1.66 mV (0.14%)
DRC                        pass, no density n/a              AFil.g, TM2.c
========================== ================ ================ =================

Figures are sign-off's; the number of failing endpoints is in parentheses.

M16 is M15's database with the wide fill cells placed again, streamed and
filled by the same steps. Its decks were run again
(``signoff run signoff/match.toml --only drc,lvs,placement,routing``):
placement, routing and LVS pass, and DRC finds TM2.c alone among all the
kit's rules (1,502 s), with Activ at 35.54% and GatPoly at 23.13%. The metal layers stand at 53.5%, 44.5%,
37.3%, 50.0% and 45.0% (Metal1 to Metal5) and TopMetal1 at 40.0%.

Not done: a whole run on M16 with ``--record``, so runs/signoff.csv still
holds M12's figures. The clock tree keeps its four delay buffers ahead of the
ungated registers, and insertion is 1.59 ns rather than 1.5.
