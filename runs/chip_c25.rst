Chip C25: C24's global route overflow, and the sign-off build on its placement
==============================================================================

C24's global route left 3,353 overflows after its 30 passes (runs/chip_c22_c24.rst).
C25 is the sign-off build on the same RTL (commit 20ff24b) with the hold
sessions of run H2 and a global route that keeps no reserve on Metal4 and
Metal5.

Where C24 overflowed
--------------------

The congestion reports of C24's stage (every 4th pass) place the overflow:

* After 4 passes, 1,380 of the overflowed edges with capacity lay in
  x 1,750 to 2,500 um, y 750 to 1,250 um, all of them vertical, spread evenly
  over the east column's whole width (x 1,850 to 2,350 um). C23 had 233 there
  at the same pass. The rest sat over the matcher, where the block leaves no
  capacity, and left it in later passes.
* After 30 passes 3,145 of the 3,288 reported edges had no capacity at all:
  the router had pushed north-south nets into the pad ring south and north
  of the column.
* About 1,027 nets crossed y = 1,000 um inside the column on C24's placement
  after the tree, against 869 on C23's; their bounding boxes mostly span
  750 to 1,250 um, so they are the column's own logic (voter, peer
  receivers, transmitters, SPI registers) beside the matcher's 404 east pins.
  West of the matcher at most 190 nets ran north-south in its 185 um.

Floorplan attempts
------------------

========= =========================================== ==============================================
run       change                                      result
========= =========================================== ==============================================
C25a      matcher at 15% of the band's free width     the power grid script found no TopMetal2 strap
          from the west edge (93 um, from 185), the   between the core ring and the matcher's west
          band beside it added to the east region     stubs (pdn.tcl). On C25a's floorplan the script
                                                      fails for shares of 0.05 to 0.15 and passes for
                                                      0.18, 0.20, 0.25 and 0.30.
C25b      share 0.18, band in the east region         global placement diverged (GPL-0305). It took
                                                      the region of two boxes as their bounding box
                                                      (768,346 um2, over the east SRAMs and the bank
                                                      regions).
C25c      share 0.18, east region as on C24           global placement diverged again (GPL-0305): the
                                                      overflow stayed at 0.74 to 0.87 after the
                                                      routability passes, also with density 0.55
                                                      (with the band) and, from the same floorplan,
                                                      without routability mode
========= =========================================== ==============================================

The cause of the divergence at share 0.18 was not found; C24's floorplan,
whose placement converges, was kept.

Global route capacity
---------------------

The stage's global route, without its pin access step, on C24's database
after the tree (4_cts.odb), one thread each:

===== ============================================== ==============================
run   layer adjustments (Metal2 / 3 / 4 / 5)           overflow
===== ============================================== ==============================
W1    0.25 / 0.15 / 0.15 / 0.15 (the flow's)           1,352 after 30 passes
W2    0.25 / 0.15 / 0 / 0                              none, after 11 passes
W3    0.15 / 0.10 / 0.05 / 0.05                        none, after 12 passes
===== ============================================== ==============================

C25 takes W2's settings for the chip alone (flow/chip/global_route.tcl),
so the matcher's stages keep their keys. Metal4 and Metal5 carried 19.5%
and 16.2% of their capacity on C24.

The global route stage now fails on any overflow that it or its repairs
leave (scripts/check_global_route.py), so that no detailed route starts on
one, as C23's did. It refuses the logs of C24, C23 and C20 (C20's repair
left congestion in two incremental routes) and passes C22's.

The build
---------

``make signoff`` at commit a005d2e and later (build stages in
build/signoff_record.tsv), eight threads:

* Placement, tree and hold sessions as C24's (balance target 2.900 ns from
  the clk pin, 51 delay cells). Hold sessions (run H2's script): func slow
  -0.49 ns to +0.05 ns with 249 buffers, func fast -0.09 ns to +0.05 ns with
  151, shift slow +0.03 ns to +0.05 ns with 2, shift fast -0.03 ns to
  +0.05 ns with 47.
* Global route: no overflow after 10 passes, in 198 s (C24: 3,353 after 30
  passes in 22 minutes), with Metal2 to Metal5 at 29.4%, 27.1%, 17.1% and
  9.5% of their capacity. The repairs left no overflow either. Setup on the
  global-route estimate: the worst endpoint at -0.457 ns against the
  0.3 ns margin (``source_pending[12]``) before the second repair, 0.00 ns
  worst slack and 0.00 ns TNS after it, with the forwarded outputs set aside
  as in C20. The stage took 17.6 minutes.
* Detailed route: 44,740 violations after the first pass, then 28,914,
  26,912, 5,143, 1,728, 980, 492, 235 and 177, then 24 after the 16th pass,
  14 after the 21st and none after the 22nd. Most of those left after the
  fifth pass were Metal2 shorts and spacing (1,005 and 498 of 1,728), and the
  last 24 were 19 Metal2, 3 Metal3 and 2 Metal4 shorts. The route took
  3 h 42 min on eight threads (13,688 s), against about 85 minutes for C20,
  whose first passes were 13 to 17 minutes against 28 to 34 here and which
  was at 90 violations after its fifth pass: the detailed router pays for the
  global route's missing reserve on Metal4 and Metal5. 4,156,469 um of wire
  (Metal2 1,068,334, Metal3 1,516,883, Metal4 926,021, Metal5 645,230) and
  419,206 vias.
* Antennas after the route (the flow's repair after detailed routing, since
  the chip's global route stage skips its own): 214 violations and 401
  diodes. The router's passes that follow opened 15,694 violations in their
  first pass (12 minutes), nearly a route of its own. The build was stopped
  in that round's second pass, at the end of the working session, so C25
  has no routed database: ``make signoff`` starts again at the detailed
  route.

Next
----

* Antennas at global route: C11 stopped its antenna repair there on
  GRT-0232 with 11 overflows left, but C25's global route has none. A
  repair there would leave the detailed router's diodes fewer, and the
  round after it shorter.
* A small reserve on every layer (W3's settings) routed globally without
  overflow too; its detailed route may be shorter than C25's 3 h 42 min.

The matcher's whole run passed again at commit a5b2eb0 (run M23, 28 checks,
47 minutes): setup +0.039 ns and hold +0.034 ns, as M22.

runs/layout_chip_c25_placed.png is C25's database after global route
(scripts/layout_picture.py on its 5_1_grt.odb): the SRAMs (orange) in two
groups above and below the matcher (green), the bank logic in the channels,
and the east column full from the south edge up to the keep-out's empty
north-east corner.
