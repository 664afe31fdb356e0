Matcher M9 and M10: routed, and a timing ECO
=============================================

M9 is the matcher taken from synthesis to GDS with the committed flow: 4
classes, scan chains stitched after global placement, the clock tree, global
and detailed routing on Metal2 to Metal5, antenna diodes at the block's inputs,
fill and the final report (``make match-final``, 8 threads, 45 min). M10 is
the timing ECO on M9's routed database (``flow/match/eco_timing.tcl``), made
after the first whole sign-off run of M9.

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
each scan port, splits each clock buffer over the limit, and runs the resizer's
design repair and setup repair against the extracted parasitics. Buffer
insertion by the setup repair stopped on a net whose pins share one routing
cell (RSZ-0074), and with no global routes in the session the router's
callbacks crashed on the first change. The script therefore routes every net
globally first and lets the setup repair size cells and swap pins only. In the
session it took setup from -0.926 ns to +0.063 ns (234 cells resized, 89 pin
swaps), and design repair inserted 11 buffers for the capacitance and fanout
limits. 621 nets were rerouted. Detailed routing ended with 0 violations, and
one antenna round cleared the one net it found.

Not checked here: the figures of the sign-off run on M10 are in the runs table
and the closing section of the README.
