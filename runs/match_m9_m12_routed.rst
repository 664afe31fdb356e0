Matcher M9 to M12: routed, and the timing ECO
=============================================

M9 is the matcher taken from synthesis to GDS with the committed flow: 4
classes, scan chains stitched after global placement, the clock tree, global
and detailed routing on Metal2 to Metal5, antenna diodes at the block's inputs,
fill and the final report (``make match-final``, 8 threads, 45 min). M10 to
M12 are timing ECOs on the routed database (``flow/match/eco_timing.tcl``,
``make match-eco``), made after the first whole sign-off run of M9.

Congestion
----------

M8 had placed the block at 51.5% with a placement density of 0.70, and its
global route overflowed at 3,260 places. The congestion report put almost all
of them in two corners of the east edge, where the 404 schedule and vote pins
are. The cells per 100 um tile showed why: the placer had packed the rows along
every edge to 80 to 105%, while the middle of the block stood at 30 to 40%.

Two probes from the same netlist at 45% (density 0.60) and 40% (density 0.55)
spread the edges to 60 to 80% and 50 to 66%. The 40% probe routed globally
without overflow, so M9 uses it: a core of 1277.28 x 805.14 um and a placement
density of 0.55.

=================== ================ ================
                    M8 (51.5%, 0.70) M9 (40%, 0.55)
=================== ================ ================
global route        3,260 overflows  0
Metal3 usage        89.7%            74.6%
detailed route      not run          0 violations (5 passes, 27 min)
setup after repair  +0.001 ns        +0.001 ns (global route)
=================== ================ ================

Scan: six chains of 524, 524, 523, 524, 524 and 524 flops, 3,143 in all. The
flush of the routed netlist passed on every chain (``make scan-match`` on
``6_final.odb``).

Sign-off of M9, and the ECO
---------------------------

The first whole ``signoff run signoff/match.toml`` on M9 measured setup at the
slow corner with its own extraction at maximum RC::

    fail setup/func/slow_1p08V_125C: -0.92558 ns (at least 0), grant_top[6]$_DFFE_PN0P_/Q
         to accept_top[31]$_DFFE_PN0P_/D; 292 of 6296 endpoints miss, by 89.5 ns in all

The flow's own estimate at global route had been +0.001 ns. On the worst path
the difference sits in a few weak drivers on long nets (a ``nor3_2`` into
112 fF with a 1.1 ns slew, a ``buf_1`` into 88 fF). The run also found 5
flop outputs over their 300 fF limit, two clock buffers of a gated bank clock
driving 16 loads against the limit of 8, and the 12 scan ports joined straight
to flops without a buffer.

The ECO reads sign-off's SPEF for the slow and fast corners, adds a buffer at
each scan port and splits each clock buffer over the fanout limit. Buffer
insertion by the setup repair stopped on a net whose pins share one routing
cell (RSZ-0074), and with no global routes in the session the router's
callbacks crashed on the first change, so the script routes every net
globally first.

M10 also ran the resizer's design repair for the capacitance and fanout
limits. In the session setup went from -0.926 ns to +0.063 ns, but sign-off
then read -0.921 ns and a new recovery miss of -0.868 ns on ``rst_n``: the
design repair had put ``buf_1`` cells on long nets (``fanout16415`` into
425 fF with a 2.7 ns slew), which its estimates had taken for short. M10 was
dropped. From then on drivers over their capacitance limit are sized up one
step instead, and the setup repair only sizes cells and swaps pins.

========= ======================== ====================== ======================
run       in the ECO session       sign-off, setup slow   nets rerouted
========= ======================== ====================== ======================
M9        (no ECO)                 -0.926 ns, 292 ends    n/a
M10       -0.926 to +0.063 ns      -0.921 ns, 245 ends    621
M11       -0.926 to +0.063 ns      -0.376 ns, 82 ends     587
M12       -0.38 to +0.040 ns       -0.259 ns, 52 ends     111
========= ======================== ====================== ======================

M11 started from M9 with M9's extraction. M12 started from M11 with M11's
extraction. The first round closed 59% of what the extraction showed and the
second 31%, because the rerouted nets come out longer than the session
estimated. The flow's ``match-eco`` runs these two rounds. Detailed routing
ended each round with 0 violations, and the antenna check with none.

M12 went through a whole ``signoff run signoff/match.toml --record``: 24
checks passed (among them bench, coverage, mutants, equiv, rtl, crossings,
routing, antenna, grid, ir, power, drc and lvs), and three failed:

* slack: setup -0.259 ns at the slow corner, 52 of 6,296 endpoints;
* electrical: ``place14608/X``, a ``buf_16``, drives 300.9 fF against 300 fF;
* gatesim: from the second random start, configuration data between frames
  118 to 176 ns after the start, at both netlists. Not diagnosed.

The scan flush of M12's netlist passed on all six chains, once the tracer
looked through the port buffers that the ECO added.
