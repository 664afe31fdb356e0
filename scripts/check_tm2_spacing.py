"""TopMetal2 spacing beside wide lines (the kit's TM2.bR) on a GDS, run with the klayout module."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

# sg13g2 layer map: TopMetal2 drawing, inductor marker
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# TM2.bR: 5 um of space where one line is wider than 5 um and the run is over 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"check_tm2_spacing: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--report", help="KLayout marker database of the violations")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]
    dbu = layout.dbu

    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is None:
        fail(f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {args.gds}")
    metal = kdb.Region(top.begin_shapes_rec(metal_index))
    metal.merge()
    inductor_index = layout.find_layer(*INDUCTOR)
    if inductor_index is not None:
        metal -= kdb.Region(top.begin_shapes_rec(inductor_index))

    # Lines wider than the limit survive an opening by half of it, as in the kit's deck
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    # A separation check against the wide lines misses two wide lines, since
    # each touches its own copy in the other layer. So we take every close
    # pair with a long run and keep those with an edge on a wide line.
    close = metal.space_check(space, False, kdb.Metrics.Euclidian, None, run, None)
    wide_edges = wide.edges()
    pairs = kdb.EdgePairs()
    for pair in close.each():
        if any((kdb.Edges([edge]) & wide_edges).count() for edge in (pair.first, pair.second)):
            pairs.insert(pair)

    figures = f"{metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM:g} um"
    if args.report:
        database = rdb.ReportDatabase("TM2.bR")
        database.top_cell_name = top.name
        category = database.create_category("TM2.bR")
        category.description = f"space under {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um over {RUN_UM:g} um"
        cell = database.create_cell(top.name)
        database.create_items(cell.rdb_id(), category.rdb_id(), kdb.CplxTrans(dbu), pairs)
        database.save(args.report)

    if pairs.count():
        for pair in list(pairs.each())[:10]:
            box = pair.bbox()
            print(
                f"check_tm2_spacing: {pair.distance() * dbu:.2f} um at"
                f" ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f})"
            )
        fail(f"{pairs.count()} places under {SPACE_UM:g} um (TM2.bR) in {top.name}, {figures}")
    print(f"check_tm2_spacing: PASS no TM2.bR violation in {top.name}, {figures}")


if __name__ == "__main__":
    main()
