"""Small GDS files for the layout checks: TopMetal2 spacing clean and broken, and a wire in the keep-out."""

import argparse
from pathlib import Path

import klayout.db as kdb

TOPMETAL2 = (134, 0)
METAL2 = (10, 0)
KEEPOUT_UM = 300.0


def line(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))


def write(path, shapes, layer_number=TOPMETAL2):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("gds_case")
    layer = layout.layer(*layer_number)
    for box in shapes:
        line(cell, layer, *box)
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core", required=True, help="core area x0 y0 x1 y1 in um")
    args = parser.parse_args()
    out = Path(args.out)

    # Legal: wide lines exactly 5 um apart, a 4 um gap over only 40 um, narrow
    # lines 2 um apart, and a lone wide ring side
    clean = [
        (0, 0, 200, 8),
        (0, 13, 200, 21),
        (0, 100, 40, 108),
        (0, 112, 40, 120),
        (0, 200, 300, 204.8),
        (0, 206.8, 300, 211.6),
        (400, 0, 408, 400),
    ]
    write(out / "tm2_clean.gds", clean)

    # Broken: a wide strap 4 um from a narrow one over 100 um, and two wide
    # ring sides 4.5 um apart over 300 um
    broken = [
        (0, 0, 100, 8),
        (0, 12, 100, 16.8),
        (200, 0, 208, 300),
        (212.5, 0, 220.5, 300),
    ]
    write(out / "tm2_broken.gds", broken)

    # A Metal2 wire 20 um inside the north-east keep-out, and one just outside
    x1, y1 = (float(value) for value in args.core.split()[2:4])
    wires = [
        (x1 - 20.4, y1 - 100, x1 - 20, y1 - 50),
        (x1 - KEEPOUT_UM - 10, y1 - 100, x1 - KEEPOUT_UM - 9.6, y1 - 50),
    ]
    write(out / "keepout_wire.gds", wires, METAL2)


if __name__ == "__main__":
    main()
