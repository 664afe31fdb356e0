#!/usr/bin/env python3
"""Metal fill of a hardened block's GDS, in its own top cell."""

import argparse
import sys
import time

import klayout.db as db

DRAWN = 0
PIN = 2
FILLER = 22
NO_FILL = 23

# Fill takes the free space of each layer, cut into tiles where it is larger.
# The kit's rules for Metal1 to Metal5 fill are 0.42 um to metal and to other
# fill, 1 um least width and 5 um widest; for TopMetal1 and TopMetal2 fill
# they are 3 um, 5 um and 10 um. Tiles of 4 um on a 5 um pitch keep the lower
# metals under the global maximum of 60% where the routing is dense.
LAYERS = [
    # name, layer, keep-out, least width, tile, pitch
    ("Metal1", 8, 0.42, 1.0, 4.9, 5.32),
    ("Metal2", 10, 0.42, 1.0, 4.9, 5.32),
    ("Metal3", 30, 0.42, 1.0, 4.9, 5.32),
    ("Metal4", 50, 0.42, 1.0, 4.9, 5.32),
    ("Metal5", 67, 0.42, 1.0, 4.9, 5.32),
    ("TopMetal1", 126, 3.05, 5.0, 10.0, 13.05),
    ("TopMetal2", 134, 3.05, 5.0, 10.0, 13.05),
]


def layer_region(layout, top, layer, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def gap_lines(bounds, tile, pitch, dbu, across):
    """Gaps between tiles: vertical strips if across is x, else horizontal ones."""
    gap = round((pitch - tile) / dbu)
    step = round(pitch / dbu)
    lines = db.Region()
    if across == "x":
        for x in range(bounds.left + step - gap, bounds.right, step):
            lines.insert(db.Box(x, bounds.bottom, x + gap, bounds.top))
    else:
        for y in range(bounds.bottom + step - gap, bounds.top, step):
            lines.insert(db.Box(bounds.left, y, bounds.right, y + gap))
    return lines


def tiles(free, bounds, tile, least, pitch, dbu):
    """Free space in pieces no wider or taller than a tile. Only the pieces
    that are too wide are cut across x, and then only those too tall across
    y, so narrow strips between wires keep their full length up to a tile."""
    limit = round(tile / dbu)
    free = opened(free, least, dbu)
    wide = free.with_bbox_width(limit + 1, None, False)
    pieces = free - wide
    pieces += opened(wide - gap_lines(bounds, tile, pitch, dbu, "x"), least, dbu)
    tall = pieces.with_bbox_height(limit + 1, None, False)
    pieces -= tall
    pieces += opened(tall - gap_lines(bounds, tile, pitch, dbu, "y"), least, dbu)
    return pieces


def opened(region, width, dbu):
    """The region without the parts narrower than the width."""
    half = round(width / 2 / dbu)
    return region.sized(-half).sized(half) & region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge", type=float, default=2.0, help="fill-free band inside the die edge (um)")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = db.Region(top.bbox())

    # Fill stays at least its keep-out inside the outline. The level above
    # keeps its own fill as far outside, since neither sees the other's.
    for name, layer, keep_out, least, tile, pitch in LAYERS:
        inner = die.sized(-round(max(args.edge, keep_out) / dbu))
        metal = layer_region(layout, top, layer, (DRAWN, PIN, FILLER, NO_FILL))
        fill = tiles(inner - metal.sized(round(keep_out / dbu)), inner.bbox(), tile, least, pitch, dbu)

        # Opening can leave two pieces closer than the rule where it cut a
        # narrow neck, so every piece in a marker of the rules goes
        markers = fill.space_check(round(keep_out / dbu)).polygons()
        markers += fill.width_check(round(least / dbu)).polygons()
        markers += metal.separation_check(fill, round(keep_out / dbu)).polygons()
        dropped = fill.interacting(markers)
        fill -= dropped
        print(f"{name}: {dropped.count()} pieces dropped at rule markers")

        top.shapes(layout.layer(layer, FILLER)).insert(fill)
        density = (metal.area() + fill.area()) / die.area()
        print(f"{name}: {100 * metal.area() / die.area():.1f}% drawn, {100 * density:.1f}% filled "
              f"({time.time() - start:.0f} s)")

    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
