"""Seal ring and fill on the chip's GDS, run with a Python that has the klayout module."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb

KEEPOUT_UM = 300.0

# sg13g2 layer map
EDGESEAL = (39, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
SEAL_FRONT_END = [(1, 0), (5, 0), (6, 0), (14, 0)]
SEAL_LAYERS = [(1, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]

# Metal1 to Metal5 by GDS layer: drawn and pin shapes, fill, nofill and slits
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24

# The matcher brings its own fill, so the top fills nothing over it. Its
# TopMetal fill stays 3.05 um inside its outline and ours as far outside,
# since neither level sees the other's fill (TM1Fil.b, TM2Fil.b).
MATCH_CELL = "katun_match"
MATCH_MARGIN = 1.0
MATCH_TOP_MARGIN = 3.05

# Front-end fill tiles: a GatPoly square over an Activ square, 0.18 um inside
# it (GFil.j), and 0.8 um between GatPoly squares (GFil.c). The large tile is
# 64% Activ and 74% GatPoly. The small one fills what the large one leaves.
FRONT_END_TILES = [
    {"pitch": 5.8, "gatpoly": (0.4, 0.4, 5.4, 5.4), "activ": (0.58, 0.58, 5.22, 5.22)},
    {"pitch": 2.6, "gatpoly": (0.4, 0.4, 2.2, 2.2), "activ": (0.58, 0.58, 2.02, 2.02)},
]
# Distance kept from every cell outline, more than the NWell and PWell block
# margins of the fill rules (AFil.d, AFil.i, GFil.e)
CELL_MARGIN = 1.5

# Metal fill squares, 0.42 um from other metal (MFil.c) and at least that far
# from each other (MFil.b), 1.0 um from TRANS (MFil.d). The large square covers
# 69% of its pitch. On C11 that keeps every 800 um window under 69%, below the
# 75% maximum, and each layer's global density under 55%.
METAL_TILES = [
    {"pitch": 4.2, "square": (0.35, 0.35, 3.85, 3.85)},
    {"pitch": 1.5, "square": (0.21, 0.21, 1.29, 1.29)},
]
METAL_SPACE = 0.42
TRANS_SPACE = 1.0

# The floorplan keeps the bond pads 70 um from the die edge for the seal ring
SEAL_DEPTH_UM = 70.0


def fail(text):
    print(f"chip_finish: FAIL {text}")
    sys.exit(1)


def klayout(args, log):
    """The kit's scripts want PDK, KLAYOUT_PATH and the sg13g2 technology."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(["klayout", "-n", "sg13g2", "-zz"] + args, env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout {' '.join(args[:2])} stopped with {result.returncode}, see {log}")
    return time.time() - start


def top_of(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {path}")
    return tops[0]


def place_tiles(top, free, tiles, name, shapes):
    """Fill cells in the free region, large tiles first, then the small ones in what is left."""
    layout = top.layout()
    dbu = layout.dbu
    count = 0
    for number, tile in enumerate(tiles):
        cell = layout.create_cell(f"{name}_{number}")
        for layer, key in shapes:
            cell.shapes(layout.layer(*layer)).insert(kdb.DBox(*tile[key]))
        footprint = kdb.DBox(0, 0, tile["pitch"], tile["pitch"]).to_itype(dbu)
        left = kdb.Region()
        unfilled = kdb.Region()
        # Tiles on one raster from the origin, so that every square lands on
        # the kit's 5 nm grid. Without an origin klayout places each piece's
        # tiles where they fit best, to the database unit: the back-end deck
        # found about 1.5 million metal fill squares off the grid on C27's finished
        # GDS (metal1/3/4/5_filler_Offgrid).
        top.fill_region(free, cell.cell_index(), footprint, kdb.Point(0, 0), left, kdb.Vector(), unfilled)
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if placed == 0:
            # An unplaced tile cell would stand as a second top cell
            layout.delete_cell(cell.cell_index())
        count += placed
        free = left + unfilled
    return count


def matcher_area(layout, top, margin=MATCH_MARGIN):
    """The matcher's outline with a margin, or nothing if the chip has no matcher."""
    area = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name == MATCH_CELL:
            area.insert(instance.bbox())
    return area.sized(round(margin / layout.dbu))


def front_end_fill(layout, top, keepout):
    """Activ and GatPoly tiles wherever no cell is, inside the seal ring and out of the keep-out."""
    dbu = layout.dbu
    seal = kdb.Region(top.begin_shapes_rec(layout.layer(*EDGESEAL)))
    inside = seal.holes()
    if inside.is_empty():
        fail("no seal ring")

    # Cell outlines stand in for their Activ, poly and wells, which saves
    # flattening every cell. The seal ring's own cell is the exception, and
    # the power grid's via cells hold no front-end layer.
    blocked = kdb.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name.startswith("katun_fill"):
            continue
        if not name.startswith("sealring"):
            blocked.insert(instance.bbox())
            continue
        # The seal ring's corners reach inside its boundary's hole
        for number in SEAL_FRONT_END:
            index = layout.find_layer(*number)
            if index is not None:
                blocked.insert(kdb.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans))
    blocked.merge()
    blocked.size(round(CELL_MARGIN / dbu))

    free = inside - blocked - keepout
    tiles = place_tiles(top, free, FRONT_END_TILES, "katun_fill_frontend",
                        [(ACTIV_FILL, "activ"), (GATPOLY_FILL, "gatpoly")])
    print(f"chip_finish: {tiles} front-end fill tiles in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area")


def metal_fill(layout, top, keepout):
    """Metal1 to Metal5 squares wherever the rules allow, apart from the matcher and the keep-out."""
    dbu = layout.dbu
    inside = kdb.Region(top.begin_shapes_rec(layout.layer(*EDGESEAL))).holes()
    excluded = keepout + matcher_area(layout, top)
    for number, kind in [(NO_METAL_FILL, "none"), (TRANS, "trans")]:
        index = layout.find_layer(*number)
        if index is not None:
            shapes = kdb.Region(top.begin_shapes_rec(index))
            excluded += shapes.sized(round(TRANS_SPACE / dbu)) if kind == "trans" else shapes

    for name, gds in METALS.items():
        start = time.time()
        metal = kdb.Region()
        for datatype in (DRAWN, PIN, FILL, SLIT):
            index = layout.find_layer(gds, datatype)
            if index is None:
                continue
            # The matcher's own shapes lie under its exclusion, so they are not read
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(MATCH_CELL)
            metal.insert(shapes)
        metal.merge()
        nofill = kdb.Region()
        index = layout.find_layer(gds, NOFILL)
        if index is not None:
            nofill.insert(top.begin_shapes_rec(index))
        free = inside - metal.sized(round(METAL_SPACE / dbu)) - nofill - excluded
        squares = place_tiles(top, free, METAL_TILES, f"katun_fill_{name.lower()}", [((gds, FILL), "square")])
        print(f"chip_finish: {squares} {name} fill squares in {free.area() * dbu * dbu / 1e6:.3f} mm2"
              f" ({time.time() - start:.0f} s)")


def fill(source, target, core):
    layout = kdb.Layout()
    layout.read(str(source))
    top = top_of(layout, source)
    dbu = layout.dbu
    inside = kdb.Region(top.begin_shapes_rec(layout.layer(*EDGESEAL))).holes()
    x1, y1 = core[2], core[3]
    keepout = kdb.Region(kdb.DBox(x1 - KEEPOUT_UM, y1 - KEEPOUT_UM, x1, y1).to_itype(dbu)) & inside

    start = time.time()
    front_end_fill(layout, top, keepout)
    print(f"chip_finish: front-end fill in {time.time() - start:.0f} s")
    metal_fill(layout, top, keepout)

    # The kit's TopMetal fill stays out of the keep-out too, and off the matcher
    for gds in [*METALS.values(), 126, 134]:
        top.shapes(layout.layer(gds, NOFILL)).insert(keepout)
    for gds in [126, 134]:
        top.shapes(layout.layer(gds, NOFILL)).insert(matcher_area(layout, top, MATCH_TOP_MARGIN))
    layout.write(str(target))


def check_seal(path, die):
    """The seal ring lies inside the die and touches none of the design's shapes."""
    layout = kdb.Layout()
    layout.read(str(path))
    top = top_of(layout, path)
    dbu = layout.dbu
    rings = [instance for instance in top.each_inst() if instance.cell.name.startswith("sealring")]
    if len(rings) != 1:
        fail(f"{len(rings)} seal rings in {path}")
    ring = rings[0]
    outline = kdb.DBox(0, 0, *die).to_itype(dbu)
    if not ring.bbox().inside(outline):
        fail(f"seal ring {ring.bbox().to_dtype(dbu)} reaches out of the die {outline.to_dtype(dbu)}")

    # Strips along the four edges, as deep as the bond pads
    depth = round(SEAL_DEPTH_UM / dbu)
    strips = [
        kdb.Box(outline.left, outline.bottom, outline.right, outline.bottom + depth),
        kdb.Box(outline.left, outline.top - depth, outline.right, outline.top),
        kdb.Box(outline.left, outline.bottom, outline.left + depth, outline.top),
        kdb.Box(outline.right - depth, outline.bottom, outline.right, outline.top),
    ]
    for number in SEAL_LAYERS:
        index = layout.find_layer(*number)
        if index is None:
            continue
        own = kdb.Region(ring.cell.begin_shapes_rec(index)).transformed(ring.trans)
        design = kdb.Region()
        for strip in strips:
            shapes = top.begin_shapes_rec_touching(index, strip)
            shapes.unselect_cells(ring.cell.name)
            design.insert(shapes)
        clash = own & design
        if not clash.is_empty():
            fail(f"seal ring meets the design on {number[0]}/{number[1]} at {clash.bbox().to_dtype(dbu)}")
    box = ring.bbox().to_dtype(dbu)
    return f"seal ring ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", required=True, help="die width and height in um")
    parser.add_argument("--core", required=True, help="core area x0 y0 x1 y1 in um, for the keep-out")
    parser.add_argument("--work", required=True, help="folder for the steps and their logs")
    args = parser.parse_args()

    source = Path(args.gds)
    if not source.is_file():
        fail(f"no GDS at {source}")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    die = [float(value) for value in args.die.split()]
    core = [float(value) for value in args.core.split()]
    if len(die) != 2 or len(core) != 4:
        fail(f"die '{args.die}' or core '{args.core}' is not W H and x0 y0 x1 y1")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    scripts = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "scripts"

    # Seal ring, its outer boundary on the die edge. The kit's script hands
    # its width to the seal ring cell's w, which that cell draws along Y, and
    # its height to l, drawn along X: so the die's height goes in as width.
    sealed = work / "1_sealed.gds"
    seconds = klayout(["-r", str(scripts / "sealring.py"), "-rd", f"width={die[1]}", "-rd", f"height={die[0]}",
                       "-rd", f"input={source}", "-rd", f"output={sealed}"], work / "1_sealed.log")
    print(f"chip_finish: seal ring added in {seconds:.0f} s")

    # The kit's Activ and poly fill takes hours at this size, and its metal
    # fill reaches into the matcher, so we fill those layers ourselves and
    # leave TopMetal1 and TopMetal2 to the kit, kept off the matcher by the
    # nofill shapes above.
    filled = work / "2_filled.gds"
    fill(sealed, filled, core)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    seconds = klayout(["-r", str(scripts / "filler.py"), "-rd", f"output_file={out}", "-rd", "no_activ",
                       "-rd", "no_metal", str(filled)], work / "3_top_metal_fill.log")
    print(f"chip_finish: TopMetal fill in {seconds:.0f} s")

    print(f"chip_finish: PASS {check_seal(out, die)}, wrote {out}")


if __name__ == "__main__":
    main()
