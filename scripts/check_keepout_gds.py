"""North-east keep-out on the chip's GDS: no device or Metal1 to Metal5 shape, run with the klayout module."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

KEEPOUT_UM = 300.0

# sg13g2 layer map, drawing (0) and pin (2) purposes. Fill (22) is counted apart.
LAYERS = {
    "Activ": 1,
    "GatPoly": 5,
    "Cont": 6,
    "Metal1": 8,
    "Metal2": 10,
    "Via1": 19,
    "Via2": 29,
    "Metal3": 30,
    "Via3": 49,
    "Metal4": 50,
    "Via4": 66,
    "Metal5": 67,
}
PURPOSES = (0, 2)
FILL = 22


def fail(text):
    print(f"check_keepout_gds: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--core", required=True, help="core area x0 y0 x1 y1 in um")
    parser.add_argument("--top", help="top cell, by default the only one")
    args = parser.parse_args()

    corners = args.core.split()
    if len(corners) != 4:
        fail(f"core area '{args.core}' is not x0 y0 x1 y1")
    x1, y1 = float(corners[2]), float(corners[3])
    if not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [layout.cell(args.top)] if args.top else layout.top_cells()
    if len(tops) != 1 or tops[0] is None:
        fail(f"no single top cell in {args.gds}, name one with --top")
    top = tops[0]
    dbu = layout.dbu

    area = kdb.DBox(x1 - KEEPOUT_UM, y1 - KEEPOUT_UM, x1, y1).to_itype(dbu)
    window = kdb.Region(area)
    found = []
    fill = 0
    for name, number in LAYERS.items():
        for purpose in PURPOSES + (FILL,):
            index = layout.find_layer(number, purpose)
            if index is None:
                continue
            shapes = kdb.Region(top.begin_shapes_rec_touching(index, area)) & window
            if shapes.is_empty():
                continue
            if purpose == FILL:
                fill += shapes.count()
                continue
            box = shapes.bbox()
            found.append(
                f"{shapes.count()} on {name} ({number}/{purpose}), first at"
                f" ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})"
            )

    figures = f"keep-out ({x1 - KEEPOUT_UM:.1f}, {y1 - KEEPOUT_UM:.1f}) to ({x1:.1f}, {y1:.1f}) um in {top.name}"
    for text in found:
        print(f"check_keepout_gds: {text}")
    if found:
        fail(f"shapes in the {figures}")
    print(f"check_keepout_gds: PASS no device or Metal1 to Metal5 shape in the {figures}, {fill} fill shapes")


if __name__ == "__main__":
    main()
