Chip C1 to C4: scan enable and the first placed chip
====================================================

Run C1 placed the chip with the first matcher views (from M1) at 8 classes.
Its worst paths were not real: the scan enable tree fanned out to every scan
flop and was timed as a one-cycle path in the flow constraints::

    WNS -1.38 ns
    worst real top path: u_spi_regs/q_bank[1] -> g_bank[7].u_bank/queue_addr/D
                         13 levels, -0.45 ns (wire from the SPI block to bank 7)

``scan_en`` is static in ``func`` and switches only between shift and capture
in test, so the flow constraints now bound its tree at two cycles (this bound
is in the flow SDC only; sign-off holds ``scan_en`` by case analysis). A setup
repair after placement resizing (flow/common/place_repair.tcl) took the SPI
path out. Run C4, with the M6 matcher views::

    func WNS +0.02 ns, 0 failing endpoints, hold -0.09 ns before the tree
    die 2810 x 2556 um (aspect 1.099), core 2109.60 x 1855.98 um
    51.8% of both levels' cells and the SRAMs; 69.6% with the matcher a macro
    flow gate PASS (9 macros), check-floorplan PASS, check_power_grid VDD/VSS PASS

Hold is not repaired before the clock tree and is not judged here.
