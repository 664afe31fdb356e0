Runs T6 and T7: forwarded clocks from clock gates, shift mode measured
======================================================================

T5 left the two forwarded-clock dividers as registers on ``clk``. A divider
register sat about 1.4 ns ahead of every other ``clk`` sink, and its divided
registers 1.5 ns behind it, so at the slow corner no place on the tree could
serve both the 3.5 ns insertion limit and the 0.6 ns skew limit. T5 also
judged each clock only against its own sinks, measured mission mode only,
and counted its balance target from the board's driver while the plan
counted from the pad.

T6 measures the tree as it stood, on a copy of run chipG's tree database
(``4_1_cts.odb``: the floorplan with regions, the RTL before this change,
the trunk and balance scripts of T5 and ``KATUN_MATCH_INSERTION_NS`` of 1.90
ns). T7 is the change: each divider is a clock gate opened on alternate
cycles by a phase flop (``rtl/clk_rst.sv``), the gated clocks are generated
clocks with ``clk``'s edges 1, 2 and 5, the gate sits on the express line,
each receive mux beside its capture flops, and any branch may set the
balance target. T7 was synthesized, floorplanned, placed and given its tree
from this RTL, with the matcher of M13 (its views and LEF). Global
placement ran without timing-driven mode, because the timing-driven pass
stopped on the voter's ``op_valid`` net:

::

    [CRITICAL RSZ-2008] buffering pin u_core\/u_voter\/g_port\[6\].u_port\/op_valid$_DFFE_PN0P_/Q: wire step options empty

Both runs were measured the same way: ``make timing-clock`` in both modes at
all three corners, flat, with the chip's and the matcher's parasitics
estimated from placement (``scripts/estimated_views.tcl`` on the chip's
``4_1_cts.odb`` and on M13's ``6_final.odb``). The figures are estimates
until the chip is routed with this tree. Every figure counts from the die's
``clk`` pin, and "all" is every flop and SRAM clock pin reached from it,
the divided clocks' registers and the matcher's registers included.

Results
-------

``make timing-clock``, every sink from the ``clk`` pin, in ns:

================================= ===================== =====================
figure, slow / typical / fast     T6                    T7
================================= ===================== =====================
func, latest sink                 3.318 / 2.276 / 1.674 3.276 / 2.276 / 1.699
func, earliest sink               1.683 / 1.189 / 0.903 2.805 / 1.906 / 1.389
func, skew                        1.635 / 1.087 / 0.771 0.471 / 0.371 / 0.310
func, skew without the dividers   0.905 / 0.614 / 0.440
shift, latest sink                3.460 / 2.499 / 1.934 3.276 / 2.276 / 1.699
shift, skew                       1.777 / 1.310 / 1.031 0.471 / 0.371 / 0.329
matcher's insertion, flat, slow   1.927                 1.927
verdict                           FAIL                  PASS
================================= ===================== =====================

In T6 the divider registers (``u_gnt_div``, ``u_cfg_div``) are the earliest
sinks at 1.683 ns, and their divided registers end at 3.318 ns. Without the
divider registers the span is still 0.905 ns, since the divided registers
and, in shift, the ``pb_clk`` capture flops (3.437 to 3.447 ns) end well
after the rest. In T7 the earliest sink is a matcher register (2.805 ns) and
the latest a bank 5 register (3.276 ns). The matcher's own registers span
2.805 to 3.207 ns, so they take 0.40 ns of the 0.471 ns.

The tree step of T7 printed, for the gates:

::

    Region gnt_div     1 sinks, tap at (2076.3, 1006.9) on clk_express_7_2, spur 16 um, 2853 um from the root
    Region cfg_div     1 sinks, tap at (2168.7, 1432.2) on clk_express_7_1, spur 182 um, 2667 um from the root
    Balance round 1: target 3.158 ns from the clk pin, 25 delay cells added
    Clock balance: 61 delay cells, the clk pin at 0.297 ns behind the board driver

The target was set by the ``gnt_div`` gate's branch (3.158 ns before
padding), ahead of ``pb_mux`` (3.100 ns) and the east region (2.985 ns). The
SRAM branches needed the most padding, bank 2's from 1.024 to 3.121 ns.

T7 took three trees on the same placement. The first, balanced on the
matcher figure of 1.90 ns, met both limits (3.247 and 0.442 ns at the slow
corner) and failed only the new matcher check, 1.927 ns in flat timing
against 1.90. With the figure set to 1.93 the tree came out the same (the
matcher's branch does not set the target). The gate's enable then had 2.29
and 1.34 ns of setup slack at the slow corner, because the enable's
``nor2b_1`` stayed where placement put it and drove 2.4 ns of wire to the
gate. The third tree moves the enable cell and the phase flop beside the
gate. Its figures are those above, and the enable's slack at the gate
became:

================ ============ =========== ============ ===========
gate             setup, slow  hold, slow  setup, fast  hold, fast
================ ============ =========== ============ ===========
``u_gnt_gate``   3.22         1.41        5.38         0.61
``u_cfg_gate``   3.37         1.26        5.43         0.58
================ ============ =========== ============ ===========

The forwarded clock pins are high 4.14 ns at the slow corner and 3.55 ns at
the fast, where the gate passes 3.64 ns, since at the slow corner the
falling edge takes 0.5 ns longer than the rising edge to reach the pin. The grant pins miss their 1.2 ns
output hold by 0.84 ns at the slow corner before the hold step, which puts
delay cells ahead of those pads. It was not run here.

The check's own lines for T6 at the slow corner:

::

    func slow_1p08V_125C: skew 1.635 ns over 0.6 ns (u_core/u_xchg_tx/u_frame_tx/frame$_DFF_PN0_/CLK against u_core/u_clk_rst/u_gnt_div/CLK)
    func slow_1p08V_125C: u_core/u_match insertion 1.927 ns in flat timing, the tree was balanced on 1.900 ns (tolerance 0.020)
    shift slow_1p08V_125C: skew 1.777 ns over 0.6 ns (u_core/u_xchg_rx_b/hold_word[49]$_DFFE_PN0P_/CLK against u_core/u_clk_rst/u_gnt_div/CLK)

Time origin
-----------

The balance and ``timing-clock`` now both count from the die's ``clk`` pin.
To see where sign-off counts from, C11's routed database was timed by
``timing-clock`` with sign-off's own extraction of it (func, slow) and
compared with sign-off's clock figures of the same database:

============================================== =============== ============ ===========
register clock pin                             from the pin    sign-off     difference
============================================== =============== ============ ===========
``u_cfg_tx/u_frame_tx/data[1]`` (``cfg_div``)  5.992           5.963        0.029
``u_xchg_tx/u_frame_tx/frame`` (``gnt_div``)   5.533           5.526        0.007
============================================== =============== ============ ===========

Counted from the board's driver the same pins read 6.290 and 5.830 ns, 0.3
ns above sign-off, so sign-off's clock figures count from the pin as well.
The remaining 7 to 29 ps were not traced.

Setup after the tree step reads -2.105 ns on T7 (TNS -51.9 ns) against
-0.419 ns on chipG's tree. The worst paths are long, weakly driven nets into
the matcher's ``loc_start`` from the banks' idle logic, which the untimed
global placement spread out, so T7 says nothing about setup:

::

    final |       0 |       1 |      107 |      0 |     6 |    +0.0% |   -0.419 |       -2.9 |       -0.7 |      4 | u_core\/u_match/loc_start
    final |       1 |       9 |      367 |      0 |    59 |    -0.0% |   -2.105 |      -51.9 |      -27.5 |     45 | u_core\/u_match/loc_start

What was not run
----------------

Hold repair, routing and sign-off's timing were not run on T7, and the clock
slew of every tree pin (review finding 9) was not measured. The matcher's
parasitics in both runs are placement estimates on M13's routed database,
not an extraction. The RTL change was checked by the unit benches (bank,
link, voter, match), ``make bench``, ``xprop``, ``figures`` (latency 62
cycles, 4.297 million schedules a second), ``card-short`` (187 passed,
latency 61.6 cycles) and ``signoff run signoff/chip.toml --only
design,bench`` (14 of 14 and 19 of 19 items). The gate-level bench and the
scan flush were not run on a netlist with the gates.
