Matcher M19 and chip floorplan C18: the matcher's own TopMetal2
================================================================

M18's whole sign-off failed on one item, the kit's global TopMetal2 density
(TM2.c, at least 25%), because the matcher drew no TopMetal2 and left that
layer to the chip's straps. M19 rebuilds the matcher from synthesis with its
supplies brought up to TopMetal2 (commit a8393d2), with ``make match-abstract
FLOW_THREADS=4`` and then ``signoff run signoff/match.toml -j 4``. C18 takes
the chip to its power grid around M19's abstract and goes no further.

What changed
------------

* The matcher draws 31 TopMetal2 straps, 4.8 um wide at the chip's 50 um
  pitch, edge to edge, joined to its TopMetal1 straps at every crossing
  (flow/match/pdn.tcl).
* Its supply pins are the last 10 um of each strap at the west and east edges,
  30 VDD and 32 VSS stubs (flow/match/supply_pins.tcl). pdngen also puts 2 um
  pins at the ends of straps that reach the boundary, and those are removed.
* The abstract's TopMetal2 obstruction is cut back 2 um around each stub
  (flow/match/stub_obstruction.py, 65 rectangles in place of one).
* scripts/metal_fill.py fills TopMetal2 as it fills TopMetal1, and keeps the
  top metals' fill 3.05 um inside the outline.
* The chip takes its TopMetal2 strap offset from the matcher's lowest VSS stub
  and carries each strap on to its stub after pdngen, and draws no top metal
  or top fill over the matcher (flow/chip/pdn.tcl, scripts/chip_finish.py).

M19
---

Placement and routing are those of M18. The detailed route ran the same
sequence of violation counts (11,511 after the first pass, none after the
antenna rounds) in 49 minutes at 4 threads. The ECO's first round started at
-0.21 ns against sign-off's extraction (M18: -0.19 ns) and resized 37 cells,
and the second ended at +0.094 ns in the flow's own figure. The fill log
reads::

    TopMetal1: 15.6% drawn, 39.6% filled (182 s)
    TopMetal2: 18.9% drawn, 46.2% filled (183 s)

The whole sign-off run passed 26 checks and failed one item,
``pending/rule/TM2.c: nothing fails under the pending row``, so the row is
removed from signoff/pending (runs/match_m19_signoff.txt). The drc check
alone, run again without the row (``signoff run signoff/match.toml --only drc
-j 4``), reads ``PASS  drc  3 of 3 items passed, 1243 s``, so every check
that ran passes on M19. The lock check could not compare anything in this
working copy and still has to pass on a landing. Every density rule of the
kit passes at the matcher's own level:

=================== ========= ========= ==========
figure              M18       M19       limit
=================== ========= ========= ==========
TopMetal2 density   0.00%     46.22%    25 to 70%
TopMetal1 density   39.76%    39.62%    25 to 70%
Metal1 density      53.48%    53.47%    35 to 60%
Activ density       35.49%    35.49%    35 to 55%
setup (func, slow)  +0.041 ns +0.039 ns 0
hold (fast)         +0.034 ns +0.034 ns 0
power               21.879 mW 21.882 mW
IR drop (VDD)       0.05%     0.09%     1.0%
clock latency       1.700 ns  1.701 ns
clock skew          0.324 ns  0.323 ns
=================== ========= ========= ==========

Latency and skew are sign-off's at the slow corner. The IR run fed VDD over
its 30 pin shapes and VSS over its 32, all on TopMetal2 (the check's own
note), so current now enters at the edges, as it does in the chip, and the
drop nearly doubles (1.04 mV against 0.59 mV) while staying a tenth of the
share. Grid, lvs and routing pass with the stubs as the only supply pins.

The TopMetal fill lies 3.05 um from the outline at its nearest on both
layers, and the GDS carries 62 pin shapes with their VDD and VSS labels on
TopMetal2.

C18
---

C18 is the chip's synthesis and floorplan with M19's abstract (``make -f
$FLOW_HOME/Makefile ... floorplan`` in our build folder, with the floorplan
generator's outputs from M19's LEF). The matcher stands at (513.6, 861.84) um
as before, on the row grid. The power grid log reads::

    TopMetal2 straps: offset 28.420 um, on the VSS stub at 879.960 um
    TopMetal2 straps: 62 carried on to the matcher's stubs

The straps stopped by pdngen end 23 um (VDD) and 48 um (VSS) short of the
matcher, at the last TopMetal1 strap of their net, and the pieces added run
from there to the matcher's edge. No supply shape of the chip lies over the
matcher on TopMetal1 or TopMetal2. ``check_power_grid -floorplanning`` finds
every shape of VDD and VSS connected, the matcher's pins included, where the
grid without the pieces failed with ``Unconnected instance u_core/u_match/VDD``.
``make check-floorplan`` passes with its 62 stubs, and on a copy of C18 with
the matcher moved north by 25 um it fails with 62 stubs on the other net and
244 chip shapes over the matcher (``make selftest-floorplan-straps``).

Not run
-------

The chip was not placed or routed, so neither P1's chip routing check (no
shorts), its lvs and grid checks, nor P3's DRC and ``make check-tm2`` on the
finished chip GDS has been run. ``make chip-finish`` with the TopMetal nofill
over the matcher has not been run either. The matcher's clock tree was not
changed (see the review's weaknesses).
