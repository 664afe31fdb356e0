"""Chip outline, starting utilization, the north-east keep-out and the signal layers, run by openroad -python."""

import argparse
import sys
from pathlib import Path

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT_MIN = 1.0
ASPECT_MAX = 1.2
KEEPOUT_UM = 300.0
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

misses = []


def fail(text):
    print(f"check_outline: FAIL {text}")
    sys.exit(1)


def load(path):
    if not Path(path).is_file():
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return db, chip.getBlock()


def um2(block, value):
    return value / block.getDefUnits() ** 2


def std_cell_area(block):
    """Row cells as placement starts: fill, decap and taps are not there yet."""
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE") and master.getType() != "CORE_SPACER":
            total += master.getWidth() * master.getHeight()
    return um2(block, total)


def overlaps(box, area):
    return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()


def pad_ring_core(block):
    """The smallest core that this pad ring allows: pads and corners abutting, the same margins."""
    die = block.getDieArea()
    core = block.getCoreArea()
    sides = {"west": [], "east": [], "south": [], "north": []}
    corner = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad():
            continue
        box = inst.getBBox()
        if master.getType() == "PAD_SPACER":
            if master.getWidth() == master.getHeight():
                corner = max(corner, master.getWidth())
            continue
        distances = {
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
        }
        side = min(distances, key=distances.get)
        sides[side].append((min(box.getDX(), box.getDY()), distances[side]))
    if not all(sides.values()) or corner == 0:
        return None, 0
    offset = min(distance for pads in sides.values() for _, distance in pads)
    ring = 2 * (offset + corner)
    width = max(sum(w for w, _ in sides["north"]), sum(w for w, _ in sides["south"])) + ring
    height = max(sum(w for w, _ in sides["west"]), sum(w for w, _ in sides["east"])) + ring
    core_width = width - (die.dx() - core.dx())
    core_height = height - (die.dy() - core.dy())
    return um2(block, core_width * core_height), sum(len(pads) for pads in sides.values())


def check_utilization(chip_start, match_start):
    _, block = load(chip_start)
    _, match = load(match_start)
    top_cells = std_cell_area(block)
    match_cells = std_cell_area(match)
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    sram_area = sum(um2(block, inst.getMaster().getWidth() * inst.getMaster().getHeight()) for inst in srams)
    core = block.getCoreArea()
    core_area = um2(block, core.dx() * core.dy())
    cells = top_cells + match_cells + sram_area
    utilization = cells / core_area

    ring_core, pads = pad_ring_core(block)
    if ring_core is None:
        misses.append("no pad ring on four sides, so the ring's own core cannot be found")
        ring_core = 0
    expected = cells / max(cells / UTILIZATION, ring_core)
    print(
        f"check_outline: cells {top_cells:.0f} um2 top + {match_cells:.0f} um2 matcher + {sram_area:.0f} um2"
        f" in {len(srams)} SRAMs over a core of {core_area:.0f} um2: {100 * utilization:.1f}%"
    )
    print(
        f"check_outline: the {pads} pads allow a core of {ring_core:.0f} um2, so the target is"
        f" {100 * expected:.1f}% (52% or the pad ring, whichever gives the larger core)"
    )
    if len(srams) != 8:
        misses.append(f"{len(srams)} SRAMs, not 8")
    if abs(utilization - expected) > UTILIZATION_TOLERANCE:
        misses.append(f"starting utilization {100 * utilization:.1f}%, not within 1 point of {100 * expected:.1f}%")
    return f"utilization {100 * utilization:.1f}%"


def check_outline(block):
    die = block.getDieArea()
    if not block.getDieAreaPolygon().isRect():
        misses.append("die outline is not a rectangle")
    aspect = die.dx() / die.dy()
    print(f"check_outline: die {die.dx() / block.getDefUnits():.1f} x {die.dy() / block.getDefUnits():.1f} um, aspect {aspect:.3f}")
    if not ASPECT_MIN <= aspect <= ASPECT_MAX:
        misses.append(f"die aspect ratio (width over height) {aspect:.3f}, outside {ASPECT_MIN} to {ASPECT_MAX}")
    return f"aspect {aspect:.3f}"


def wire_shapes(wire):
    """Layer name and shape of every segment and via of a routed net; a via goes by its lower layer."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                yield via.getBottomLayer().getName(), box
            else:
                yield box.getTechLayer().getName(), box


def check_signal_layers(block):
    """Signal and clock wires stay on Metal1 to Metal5; the ports' pins on the bond pads are not wires."""
    above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = set()
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_shapes(wire):
                layers.add(layer)
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    layers.add(via.getTopLayer().getName())
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layers.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
                else:
                    layers.add(sbox.getTechLayer().getName())
        outside = sorted(layers - SIGNAL_LAYERS)
        if outside:
            above.append(f"{net.getName()} on {', '.join(outside)}")
    if above:
        misses.append(f"{len(above)} signal nets wired outside Metal1 to Metal5, for example {above[0]}")
    return f"signal wires: {len(above)} nets outside Metal1 to Metal5"


def check_keepout(block, placed):
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    side = round(KEEPOUT_UM * dbu)
    area = (core.xMax() - side, core.yMax() - side, core.xMax(), core.yMax())
    print(
        "check_outline: keep-out ({:.1f}, {:.1f}) to ({:.1f}, {:.1f}) um".format(*(value / dbu for value in area))
    )

    intruders = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), area)]
    if intruders:
        misses.append(f"{len(intruders)} instances in the keep-out, for example {intruders[0]}")

    routed = 0
    wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        for layer, box in wire_shapes(wire):
            if layer in SIGNAL_LAYERS and overlaps(box, area):
                wires.append(f"{net.getName()} on {layer}")
                break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if bterm.getSigType() not in ("POWER", "GROUND") and overlaps(bpin.getBBox(), area):
                wires.append(f"port {bterm.getName()}")
    if wires:
        misses.append(f"{len(wires)} signal nets in the keep-out, for example {wires[0]}")

    if routed == 0 and not placed:
        misses.append("the database has no routed signal net, so the keep-out's wires cannot be checked")
    note = f"keep-out: {len(intruders)} instances, {len(wires)} signal nets of {routed} routed"
    if placed and routed == 0:
        note += " (placed database, wires not checked)"
    return note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-start", required=True, help="chip database at the start of placement")
    parser.add_argument("--match-start", required=True, help="matcher database at the start of placement")
    parser.add_argument("--chip", required=True, help="final chip database")
    parser.add_argument("--placed", action="store_true", help="accept a database without routing")
    args = parser.parse_args()

    figures = [check_utilization(args.chip_start, args.match_start)]
    _, block = load(args.chip)
    figures.append(check_outline(block))
    figures.append(check_keepout(block, args.placed))
    figures.append(check_signal_layers(block))

    for text in misses:
        print(f"check_outline: MISS {text}")
    if misses:
        fail(", ".join(figures))
    print(f"check_outline: PASS {', '.join(figures)}")


if __name__ == "__main__":
    main()
