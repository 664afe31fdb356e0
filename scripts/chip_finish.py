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
METAL_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23)]
SEAL_FRONT_END = [(1, 0), (5, 0), (6, 0), (14, 0)]
SEAL_LAYERS = [(1, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]

# Front-end fill tile, 6.0 x 8.4 um: a 4.4 um Activ square and a GatPoly bar
# above it, 1.1 um apart (AFil.c, GFil.d) and 1.6 um from the next tile. That
# is 38% Activ and 16% GatPoly, over the global minimums of 35% and 15%.
TILE = (6.0, 8.4)
ACTIV_BOX = (0.8, 0.55, 5.2, 4.95)
GATPOLY_BOX = (0.8, 6.05, 5.2, 7.85)
# Distance kept from every cell outline, more than the NWell and PWell block
# margins of the fill rules (AFil.d, AFil.i, GFil.e)
CELL_MARGIN = 1.5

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


def front_end_fill(source, target, core):
    """Activ and GatPoly tiles wherever no cell is, inside the seal ring and out of the keep-out."""
    layout = kdb.Layout()
    layout.read(str(source))
    top = top_of(layout, source)
    dbu = layout.dbu

    seal = kdb.Region(top.begin_shapes_rec(layout.layer(*EDGESEAL)))
    inside = seal.holes()
    if inside.is_empty():
        fail(f"no seal ring in {source}")

    # Cell outlines stand in for their Activ, poly and wells, which saves
    # flattening every cell. The seal ring's own cell is the exception.
    blocked = kdb.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("sealring"):
            blocked.insert(instance.bbox())
            continue
        # The seal ring's corners reach inside its boundary's hole
        for number in SEAL_FRONT_END:
            index = layout.find_layer(*number)
            if index is not None:
                blocked.insert(kdb.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans))
    blocked.merge()
    blocked.size(round(CELL_MARGIN / dbu))

    x1, y1 = core[2], core[3]
    keepout = kdb.Region(kdb.DBox(x1 - KEEPOUT_UM, y1 - KEEPOUT_UM, x1, y1).to_itype(dbu)) & inside
    free = inside - blocked - keepout

    tile = layout.create_cell("katun_fill_frontend")
    tile.shapes(layout.layer(*ACTIV_FILL)).insert(kdb.DBox(*ACTIV_BOX))
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(kdb.DBox(*GATPOLY_BOX))
    footprint = kdb.DBox(0, 0, *TILE).to_itype(dbu)
    before = top.child_instances()
    top.fill_region(free, tile.cell_index(), footprint, None)
    tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    if tiles == 0:
        # An unplaced tile cell would stand as a second top cell
        layout.delete_cell(tile.cell_index())

    # Metal fill stays out of the keep-out too
    for layer in METAL_NOFILL:
        top.shapes(layout.layer(*layer)).insert(keepout)

    layout.write(str(target))
    print(f"chip_finish: {tiles} front-end fill tiles in {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area"
          f" ({top.child_instances() - before} arrays)")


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

    # The kit's Activ and poly fill takes hours at this size, so we tile those
    # two ourselves and leave the metals to the kit.
    start = time.time()
    front = work / "2_front_end.gds"
    front_end_fill(sealed, front, core)
    print(f"chip_finish: front-end fill in {time.time() - start:.0f} s")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    seconds = klayout(["-r", str(scripts / "filler.py"), "-rd", f"output_file={out}", "-rd", "no_activ", str(front)],
                      work / "3_metal_fill.log")
    print(f"chip_finish: metal fill in {seconds:.0f} s")

    print(f"chip_finish: PASS {check_seal(out, die)}, wrote {out}")


if __name__ == "__main__":
    main()
