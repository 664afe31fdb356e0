Chip C36: counter banks that serve requests first, and running kept apart
=========================================================================

C36 is the chip on the RTL of commit d1ae76b. Its counter banks issue every
increment in the cycle it arrives, take an operation only in a cycle without
one and outside the hold from a mark's pop to the cycle after
``loc_start``, and issue it in that cycle. The voter's operations wait in a
queue of 8 in front of each bank. ``loc_start`` waits for no bank, so the
idle joins are gone, and the slot sequencer's ``running`` is kept apart from
``banks_ready``, which synthesis had merged with it south of the matcher
(C34p, -0.170 ns). The matcher's stages and M32's views were reused, since
nothing that they read had changed.

RTL checks
----------

K18 is the local CI run on a clean clone of d1ae76b with an empty HOME
(``.ci/run``, 10 steps passed, FLOW_THREADS=6). B20 is ``signoff run
--only lock,design,bench,coverage,mutants`` on the same RTL.

========================== ==================================================
check                      result
========================== ==================================================
card-short (K18)           446 passed, 0 failed, latency at most 62.1 core
                           cycles; T4, T5 and T6 pass and now run here
card-open (K18)            RR3 with RR4: 35 of 36, RR4.23 rejoin fails
                           (agrees again 4 slots after slot n, bound 1)
operation queues (K18)     at most 4 of 8 in any bank of any copy (T2, T5)
T6 (K18)                   the last of six operations handed over at the pop,
                           taken by the bank at the pop + 6 or 7, every grant
                           frame at the pop + 16 or 17
bench, coverage (B20)      19 of 19 bench items; lines 99.85%, branches
                           98.72%
mutants (B20)              27 of 30 and 17 of 20 caught
bank unit bench            143,444 passed (4 classes), 140,557 (5 classes);
                           three broken copies of the bank fail it
slot controller proof      induction proven against the version before the
                           bank copies with every bank idle
========================== ==================================================

RR4.23 runs a marked undo behind sixteen requests for its bank sent back to
back after mark n+2. With the requests served first, the undo and the
repairs that wait for it are taken after the next pop, and the losing copy
agrees again only after 4 slots. Run alone (``+tests=rr4``), with other
phases, RR4.23 and RR4.24 pass. The test stays failing in ``card-open``.

Build
-----

``make chip-grt FLOW_THREADS=8`` from 00:54 UTC, then ``make chip-final``
and ``make chip-eco`` on eight threads.

================= ============================================================
stage             result
================= ============================================================
floorplan         36,820 top and 27,603 matcher logic cells at 52.0%: die
                  2649 x 2515 um (6.6622 mm2), core 1948.32 x 1814.40 um
placement to      00:54 to 01:23 UTC; global route: no overflow, 5,101,862
global route      um; the setup repair's estimate -0.51 ns (TNS -1.02) with
                  the forwarded outputs set aside, on the voter's preferred
                  vector compares (``pa_preferred``, ``pb_preferred``)
================= ============================================================
detailed route    01:31 to 04:20 UTC, stopped in its fourth pass: violations
                  58,952, 49,005 and 46,342 after the first three passes,
                  30,752 at 90% of the fourth after 54 minutes. C35's route
                  of C34's layout had 42,821, 24,476, 23,616 and then 2,507,
                  and ended clean in 1 h 25 min
================= ============================================================

Why the route does not converge
-------------------------------

The macros stand where they stood on C35, the matcher 41 um further west,
but the core ends 139 um further west, so the east column between the
matcher and the core edge is 423 um wide against 520 um. The placement
region of the east logic (the voter, the peer receivers, both transmitters
and the SPI registers) is that whole column. In the twelve 100 um tiles
beside the matcher's east edge from y 1100 to 1400 um, C36's cells at global
route fill 48 to 99% of the free area, four tiles at 94% or more. C35's
database after its ECO, repeaters included, reads 41 to 95% there, one tile
at 95%. In a window of 225 x 600 um beside the matcher
the cells take 84,000 um2 on C36 (the voter's named registers 24,900 um2,
unnamed logic 33,800 um2) and 78,800 um2 on C35. C31, whose die was 14 um
wider than C36's, routed clean, but its voter had no suspect rule. We read
this as the east region needing more room than the die at 52% now leaves
it. The next build can let the east region reach into the bands north and
south of the matcher, or move the SPI registers out of it, and should be
judged at global placement by this density before it routes.

C36m tried the first of those levers that needs no new region: C36's
netlist and stages in a scratch build, with the matcher placed 48 um
further west by hand in the generated macros.tcl (x 483.84 um instead of
531.84 um), so that the east column is 471 um wide. Moved 90.72 um west
(x 441.12 um), the floorplan stopped in the power grid: "no VDD strap in
line with the stub at 902.56 um", since the west column left no TopMetal2
strap to carry on to the matcher's west stubs.

======================================== ================ ================
figure, global route                     C36              C36m
======================================== ================ ================
overflow                                 0                0
wire length                              5,101,862 um     4,823,143 um
setup estimate after the repair,         -0.51 ns         +0.29 ns
forwarded outputs aside                  (two rounds)     (one round)
tiles beside the matcher, y 1100 to      48 to 99%,       44 to 90%,
1400 um, share of free area              four at 94%+     one at 90%
======================================== ================ ================

C36m was not routed. The matcher's position comes from scripts/floorplan.py
(``MATCH_WEST_SHARE``), which the matcher's stages read too, so moving it
there rebuilds the matcher as well.

.. image:: layout_chip_c36_grt.png

C36 at global route: the SRAM groups north and south (orange), the matcher
(green) and the cells (blue), packed solid beside the matcher's east edge.

Not run on C36: the ECO, the pin stage, the finish and every sign-off
check. So it is not known whether keeping ``running`` apart meets setup.

Card test, long form (K18l)
---------------------------

``make -f tests/card/card.mk card-long -j5`` on the same RTL and bench:
1032 passed, 0 failed, latency at most 62.5 core cycles. Here RR3 and RR4
run as groups of their own, and RR4.23 and RR4.24 pass.
