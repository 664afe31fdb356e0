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
committed values put Metal2 and Metal3 between the fit to the wires and the
fit to the global routes (0.129 and 0.177 fF/um), which makes the capacitance
summed over all nets agree and the worst slack agree within 0.02 ns.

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

