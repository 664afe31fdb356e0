Run P3: chip ports on the pad cells' Metal5
===========================================

Sign-off's routing check of C15 failed one item::

    fail top_layer: 56 nets above Metal5: alarm on TopMetal2 at 2200.000 2410.000 um,
      cfg_clk on TopMetal2 at 2484.000 1768.000 um, ...

``place_bondpad`` gives each signal port one pin, the whole 70 x 70 um bond
pad on TopMetal2, and the check counts a port's pin as part of its net. No
signal wire of C15 lies above Metal5, so the row stood as a tool row. The
kit's I/O cells draw their ``pad`` pin as the same 70 x 3 um strip on Metal2
to TopMetal2, along the edge that the bond pad abuts. flow/chip/pad_pins.tcl,
sourced by the pad ring script right after ``place_bondpad``, replaces each
signal port's pin with the Metal5 shape of its pad cell's ``pad`` pin. The
bond pads stay where they are, and the supply ports keep their TopMetal2
pins for the IR check.

Trial on C15
------------

The trial ran on a copy of C15's 6_final.odb in the build folder: the same
script on the database, ``write_db``, ``write_def`` after the routing
obstructions were removed (as the flow's final report does), the flow's
``do-gds``, then ``make chip-finish`` for the seal ring and fill with C15's
die and core. The new DEF differs from C15's in the PINS section alone, and
the GDS carries the 56 signal labels on Metal5 text (67/25) at the strips'
centres, for example ``alarm`` at (2200.0, 2373.5) um instead of
(2200.0, 2410.0) um. Sign-off then ran with the trial's files::

    signoff run signoff/chip.toml --only routing,lvs -j 2 --out build/signoff/ports \
      -D results=build/ports/orfs/chip/results/ihp-sg13g2/chip/base -D finished=build/ports/finish

    PASS  routing      6 of 6 items passed, 657 s
            note: nothing fails under the pending row chip:routing:top_layer in signoff 1.6d: remove the row if its fault is mended
    ERROR lvs          25 of 26 items passed, 2017 s
            error inside/katun_match: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

LVS passed ``ports`` (0 port faults), ``opens``, ``shorts`` and the top
level (236,635 instances, 45,199 nets and 60 ports compared). The trial's
build folder held no sign-off run of the matcher, so ``--only lvs`` was run
again (1,987 s) with M18's report.json copied to build/signoff/match. It
gave the same 25 passes and the same error. M18's report names the same
matcher GDS (equal SHA-256), but its own run ended OPEN on TopMetal2 density
in drc, which is likely why sign-off does not take it as clean. That item
does not depend on the chip's ports and will meet the chip's next whole run
the same way.

==================================== ===================== =====================
item                                 C15                   P3 (C15, ports moved)
==================================== ===================== =====================
routing top_layer                    56 nets above Metal5  0 nets above Metal5
routing opens, shorts, rules         pass                  pass
lvs ports                            not ended             0 port faults
pad list, bond pad positions         80 pads               the same file
==================================== ===================== =====================

``scripts/pad_list.py`` reads the bond pad instances, so it writes the same
CSV from both databases. The chip's floorplan step (``do-2_1_floorplan`` on
C15's synthesized database with the pad ring script that scripts/floorplan.py
now writes) printed ``Ports on the pad cells' Metal5: 56``, and its database
holds every signal port on Metal5 and the 24 supply ports on TopMetal2. The
CI floorplan check now holds the chip's signal ports to Metal1 to Metal5 as
well, and it finds the 56 TopMetal2 ports of C15's placed chip.

C15 itself was built before this change and keeps its ports on the bond pads
until the next chip build. DRC was not run on the trial's GDS. The new pin
shape repeats the pad cell's own Metal5 strip, so it adds no metal.
