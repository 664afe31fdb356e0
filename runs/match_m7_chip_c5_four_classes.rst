Matcher M7 and chip C5: both levels placed at 4 classes
========================================================

Runs M7 and C5 are the first runs at the class count the sizing set (4), from
commit 03a8873, with ``make chip-place`` on 4 threads (11 min 27 s for both
levels, matcher views included). The matcher came to 27,480 logic cells and
3,143 flops, and its footprint at 51.5% to a core of 1129.92 x 706.86 um. The
floorplan generator then sized the chip from 31,867 top cells, the matcher and
the SRAMs::

    # Top 31867 and matcher 27480 logic cells, 1001487 um2 of cells
    # with scan flops and 770133 um2 of SRAM: 51.5% of a
    # 2060.16 x 1670.76 um core, die aspect 1.164
    export DIE_AREA = 0 0 2761.00 2371.00

Placed timing, from scripts/placed_timing.tcl on 3_place.odb (slow corner,
ideal clocks, 5% derates, 0.22 ns setup and 0.05 ns hold uncertainty, scan
flops in, the flow SDC with the scan enable free)::

    matcher  worst slack max 0.09   worst slack min 0.35   failing endpoints: 0
             Design area 490587 um^2 61% utilization.
             move_valid -> u_pointers.accept_pointer[150]   arrival 6.593 ns
    chip     worst slack max 0.30   worst slack min -0.14  failing endpoints: 0
             Design area 2242047 um^2 65% utilization.

Both levels are within the target of about 5% of the period (-0.36 ns). The
matcher's worst path is now the pointer move rather than the accept cycle,
because at 4 classes each class search is two levels shallower. At 8 classes
the same flow left -0.24 ns (run M6). The chip's hold miss of -0.14 ns is
before the clock tree and before hold repair, and is not judged here.

The picture runs/layout_chip_placed.png is drawn from C5's placed DEF by
scripts/layout_picture.py: matcher green in the centre band, the north and
south SRAM groups orange with their bank channels, standard cells blue, the
pad ring grey and the north-east keep-out empty.

Not run: clock tree, routing, hold repair, sign-off timing with extracted
parasitics.
