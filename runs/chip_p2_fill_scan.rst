Chip runs S3, P2 and D1: scan order, fill and the current-density check
=======================================================================

All three runs start from chip C11 and its whole sign-off run. None of them
reroutes the chip, so the scan order takes effect at the next rebuild.

Scan order (S3)
---------------

C11's stitch drove the matcher's six ``scan_in`` pins from top flops, while
the RTL ties them to the ``pa_data`` pads. Sign-off's equiv reported::

    differs macros u_core.u_match/scan_in[0]
    ...
    differs macros u_core.u_match/scan_in[5]

and rtl left 83 bank registers undecided next to that difference. The stitch
now leaves the pads on the matcher's scan inputs. Each chip chain runs from
the pad through the matcher's own segment, then from the matcher's
``scan_out`` pin through the top's flops to the ``gnt_data`` test mux. The
stitch fails if a chain ends on a synchronizer's first stage or if a matcher
scan input is driven by anything but its pad's net. ``scan_chains.py`` traces
the new order and fails on C11's netlist (``pad pa_data[0] reaches the matcher
at []``).

S3 ran the chip flow's global placement (``do-3_3_place_gp``, 172 s at three
threads) on a copy of C11's ``3_2_place_iop.odb``, with the matcher of M12::

    Scan chain 0: 936 flops from net11368
    ...
    Scan flops stitched: 5617 on 6 chains, 7 clock domains, 6 domain changes, 25 synchronizers kept in order, 0 cells removed

``make scan-chip`` on that database and M12's routed netlist traced chains of
1,460 flops each and ended with ``SCAN PASS``. No chain ends on a first
synchronizer stage: the six chains end on ``running_crc[2]`` of peer B's
receiver, ``shift[13]`` of the SPI shifter, bank flops and a voter flop.

=========================================== ============================= ==============================
check on the placed chip                    C11 stitch                    S3 stitch
=========================================== ============================= ==============================
chain lengths (top + matcher)               1,459 to 1,461                1,460 each
equiv, matcher inputs                       6 differ (``scan_in``)        all equal
equiv, outputs                              equal                         ``gnt_data[5:0]`` differ
rtl (``scan_en`` 0)                         83 registers undecided        89 undecided, ``gnt_data`` differ
equiv and rtl with ``test_mode`` 0 as well  not run                       pass
crossings                                   pass (C11b)                   ``pa_data`` to ``scan_in`` unlisted
=========================================== ============================= ==============================

With ``scan_en`` alone held at 0, equiv still sees the test mux, where
``gnt_data`` now shows the top's last flop in test mode instead of the
matcher's ``scan_out``. Holding ``test_mode`` at 0 as well in the sign-off
configuration's ``[[inserted]]`` table makes equiv and rtl pass on S3. The
crossing check needs its scan entry moved from the old links
(``shift[13]`` and ``running_crc[2]`` into ``u_match.scan_in``) to
``pa_data`` into ``u_match.scan_in``. With both changes in a trial copy of
the configuration, equiv, rtl and crossings pass on S3's placed database.
Timing of the new links in shift mode was not run.

Fill (P2)
---------

C11's DRC failed on density alone. The front-end tiles (38% Activ, 16%
GatPoly) covered 0.505 mm2 of the 0.708 mm2 that no cell takes, and the kit's
metal fill put almost nothing into the gaps of the matcher's routing (0.013
mm2 of Metal2 fill in its 0.98 mm2). The finish script now tiles the free area
in two passes, a large tile and then a small one in what the large one leaves,
each aligned to its own free polygon. The front-end tile is a GatPoly square
over an Activ square (74% and 64% of the large tile), and the power grid's via
cells no longer block front-end fill. Metal1 to Metal5 are filled by the
script too, with squares that cover 69% of their pitch, everywhere except
over the matcher, which will bring its own fill, and the north-east keep-out.
The kit's filler now adds only the TopMetal fill. The whole finish took 506 s.

The figures are the kit's density deck on the finished GDS
(``make check-density``, scripts/check_density.py). C11 is its sign-off run.

============ ======== ======== ===============================================
layer        C11      P2       800 um windows under 25% (C11, then P2)
============ ======== ======== ===============================================
Activ        34.89%   38.40%   none
GatPoly      11.44%   17.88%   no window rule
Metal1       39.72%   47.68%   1, then none
Metal2       33.56%   42.65%   11, then 8
Metal3       43.17%   49.87%   5, then 3
Metal4       42.09%   53.03%   9, then 3
Metal5       42.41%   54.19%   6, then none
TopMetal1    45.27%   45.11%   none
TopMetal2    36.80%   36.73%   none
============ ======== ======== ===============================================

Every global rule passes, and the deck finds no window over its maximum (the
densest 800 um window holds 68.6% Metal4, against 75%). The 14 windows that remain
under 25% all lie over the matcher, whose own layout holds only 10% to 20%
Metal2 to Metal4 there, for example 10.8% Metal2 in the window from (800,
800) to (1600, 1600) um, of which the matcher covers 92%. They pass only once
the matcher is filled.

Sign-off's density run reads the whole GDS, the macros' layouts included: its
``density.gds`` of C11 holds the same 14,351,335 matcher shapes as the
finished GDS, and its figures equal the table's C11 column. With the macros'
own layouts left out (the SRAMs, the pad cells, the bond pads and the matcher
emptied), the top's shapes and fill alone give the figures below, measured by
merging each layer in 400 um tiles, which reproduces the deck's figures on
C11.

============ ================ ================
layer        C11, macros out  P2, macros out
============ ================ ================
Activ        10.85%           14.36%
GatPoly      5.64%            12.08%
Metal1       17.34%           25.30%
Metal2       17.92%           27.01%
Metal3       10.38%           17.08%
Metal4       11.02%           21.96%
Metal5       14.57%           26.36%
============ ================ ================

In that view no global minimum is met, and 13 (Metal5) to all 36 (Activ,
Metal3) of the aligned 800 um windows stay under 25%, since the SRAMs, the
pad ring and the matcher take about 3.8 mm2 of the 6.59 mm2 die. A sign-off view
without the macros' layouts could not pass with any fill outside them.

The selftest (``make selftest-density``) runs the same check on the sealed
GDS before any fill, which must fail on GFil.g. It failed with 67
violations, among them AFil.g at 31.94% and M2.j at 19.18%.

The kit's filler tables (``activfiller``, ``gatpolyfiller`` and
``metalnfiller`` of its run_drc.py, that is the fill's spacings to Activ,
GatPoly, Cont, the wells, TRANS and metal) found nothing on three clips of
the finished GDS: the south-west corner from (100, 100) to (700, 700) um with
pads, the pad band, SRAM bank 4 and its halo, the matcher's west edge, and
the keep-out's corner. The widths and spacings of the fill among itself and
GFil.j sit in the kit's larger deck, which did not finish on those clips in
35 minutes and was stopped, so they rest on the tile sizes alone. Neither the
whole DRC nor LVS was run on P2's GDS. LVS takes GatPoly fill over Activ fill
out of the transistor layers (the kit's LVS deck excludes GatPoly fill without
a contact), but that is unproven on this chip.

Current density (D1)
--------------------

On C11's IR currents, 2,365 of 774,933 resistors matched no database shape.
All of them were in the pad ring::

    MISS 300 resistors of VDD on Metal3 match no wire or via in the database
    MISS 254 resistors of VDD on TopMetal1 match no wire or via in the database
    MISS 6 resistors of VDD on TopMetal2 match no wire or via in the database

The solver runs each piece of a pad cell's supply rail from one cell into its
neighbour, for example Metal3 from (289, 2160) um in ``u_pad_clk`` to (289,
2210) um in a pad filler, and no single rail rectangle holds both nodes. The
bond pads' pins (a cover cell, not a pad) were not read at all, so the piece
from a supply bond pad into its pad cell matched nothing. The check now joins
the rectangles along a piece and takes the narrowest place, and reads the
supply pins of every cell that is not a row cell.

That also showed a hole in the check. Every slanted piece had been taken as a
cell's own pin and left out, but 6,273 slanted pieces lie on Metal5 and the
TopMetals, where the solver meshes wide shapes. A slanted piece now counts as
a cell pin only if its nodes lie in row cells' supply pins. Otherwise it is
judged across its main direction, and every point along it must lie in a
shape of the net.

============ =================== ===================
layer        C11, before         C11, after
============ =================== ===================
unmatched    2,365               0
Metal1       43.6% of the limit  43.6%
Metal3       2.8%                12.3% (pad rail)
Metal4       7.7%                12.4% (pad rail)
Metal5       6.2%                12.3% (pad rail)
TopMetal1    9.5%                8.8%
TopMetal2    5.1%                5.1%
============ =================== ===================

``make check-current-density`` on C11 ends ``PASS 774933 resistors of 2
nets, worst 43.6% of the limit``. Both selftests fail as they must: the
currents times 1,000 break the Metal1 limit, and one piece per net moved
5 mm off the grid stays unmatched. Pieces inside row cells' supply pins
(51,277 on C11) are still left to the cell library.
