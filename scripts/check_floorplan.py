"""Floorplan and scan targets on the placed databases, run by openroad -python."""

import argparse
import os
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.52
MATCH_MIN_UTILIZATION = 0.38
KEEPOUT = 300.0
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"match": {"Metal1", "TopMetal1", "TopMetal2"}, "chip": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}}
TOP_LAYERS = {"TopMetal1", "TopMetal2"}
SRAM_ORIENT = {0: "R0", 1: "R0", 2: "R0", 3: "R0", 4: "MX", 5: "MX", 6: "MX", 7: "MX"}
PAD_SIDES = {
    "west": r"req_.*|clk",
    "north": r"pa_.*|spi_.*|rst_n|alarm",
    "south": r"pb_.*|gnt_.*",
    "east": r"cfg_.*|test_mode|scan_en",
}
SCAN_CHAINS = 6
TM2_WIDE = 5.0
TM2_SPACE = 5.0
TM2_RUN = 50.0

misses = []
notes = []


def miss(level, text):
    misses.append(f"{level}: {text}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDefUnits()


def flow_setting(level, name):
    config = Path("flow") / level / "config.mk"
    found = re.search(rf"^export {name}\s*=\s*(\S+)", config.read_text(), re.M)
    return found.group(1) if found else None


def std_cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE"):
            area += master.getWidth() * master.getHeight()
    return area / block.getDefUnits() ** 2


def core_area(block):
    core = block.getCoreArea()
    return microns(block, core.dx()) * microns(block, core.dy())


def overlap(box, area):
    """A box and an (x0, y0, x1, y1) area share more than an edge."""
    return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()


def side_of(block, box):
    """Die edge nearest to a box."""
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_layers(level, block):
    low = flow_setting(level, "MIN_ROUTING_LAYER")
    high = flow_setting(level, "MAX_ROUTING_LAYER")
    if (low, high) != ("Metal2", "Metal5"):
        miss(level, f"signal routing set to {low}-{high}, not Metal2-Metal5")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() not in ("POWER", "GROUND") and layer not in SIGNAL_LAYERS:
                    miss(level, f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            # Straps only; via stacks leave short landing shapes on every layer
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or max(box.getDX(), box.getDY()) < 20 * block.getDefUnits():
                        continue
                    layer = box.getTechLayer().getName()
                    if layer not in SUPPLY_LAYERS[level]:
                        miss(level, f"supply strap of {net.getName()} on {layer}")
                        break
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire_layers(wire):
            if shape not in SIGNAL_LAYERS:
                miss(level, f"signal net {net.getName()} routed on {shape}")
                break


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def source_net(net):
    """The net behind any buffers that the flow put on a net."""
    while True:
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None or not re.match(r"sg13g2_buf_\d+$", driver.getInst().getMaster().getName()):
            return net
        net = driver.getInst().findITerm("A").getNet()


def check_scan(level, block):
    enable_port = block.findBTerm("scan_en")
    if enable_port is None or enable_port.getNet() is None:
        miss(level, "no scan_en port net")
        return
    enable = enable_port.getNet()
    for iterm in enable.getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            enable = iterm.getInst().findITerm("p2c").getNet()
    plain = []
    scan = 0
    own = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.getType() != "CORE":
            continue
        name = master.getName()
        if not name.startswith("sg13g2_sdf"):
            if re.match(r"sg13g2_(df|dl)", name):
                plain.append(inst.getName())
            continue
        scan += 1
        sce = inst.findITerm("SCE").getNet()
        if sce is not None:
            sce = source_net(sce)
        if sce is None or sce.getName() != enable.getName():
            miss(level, f"scan flop {inst.getName()} has its enable on {sce.getName() if sce else 'nothing'}")
        scd = inst.findITerm("SCD").getNet()
        q = inst.findITerm("Q").getNet()
        if scd is not None and q is not None and source_net(scd).getName() == q.getName():
            own += 1
    if plain:
        miss(level, f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    if scan == 0:
        miss(level, "no scan flops")
    if own == scan:
        notes.append(f"{level}: {scan} scan flops on {enable.getName()}, chains not stitched yet")
        return
    check_chains(level, block, scan)


def chain_loads(net):
    """Input pins on a net, looking through the buffers that the flow put on it."""
    pins = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName()):
            out = inst.findITerm("X").getNet()
            if out is not None:
                pins += chain_loads(out)
        else:
            pins.append(iterm)
    return pins


def check_chains(level, block, scan):
    """Six chains from the scan inputs, each flop on exactly one."""
    if level == "match":
        starts = [block.findBTerm(f"scan_in[{k}]").getNet() for k in range(SCAN_CHAINS)]
    else:
        starts = [block.findInst(f"u_pad_pa_data_{k}").findITerm("p2c").getNet() for k in range(SCAN_CHAINS)]
    on_chains = set()
    for k, net in enumerate(starts):
        last = None
        while net is not None:
            loads = chain_loads(net)
            if any(it.getInst().getMaster().getName() == "katun_match" and it.getMTerm().getName().startswith("scan_in") for it in loads):
                break
            if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
                break
            shifts = [it for it in loads if it.getMTerm().getName() == "SCD"]
            if len(shifts) != 1 or shifts[0].getInst().getName() in on_chains:
                miss(level, f"scan chain {k} breaks after {len(on_chains)} flops at net {net.getName()}")
                net = None
                break
            last = shifts[0].getInst()
            on_chains.add(last.getName())
            net = last.findITerm("Q").getNet()
        if net is not None and last is not None and "stage1" in last.getName():
            miss(level, f"scan chain {k} ends on the synchronizer stage {last.getName()}")
    if len(on_chains) != scan:
        miss(level, f"{scan - len(on_chains)} of {scan} scan flops are on no chain")
    notes.append(f"{level}: {len(on_chains)} scan flops on {SCAN_CHAINS} chains")


def check_tm2(level, block):
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    shapes.append([microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    close = 0
    for i, one in enumerate(shapes):
        for other in shapes[i + 1:]:
            width_one = min(one[2] - one[0], one[3] - one[1])
            width_other = min(other[2] - other[0], other[3] - other[1])
            if max(width_one, width_other) <= TM2_WIDE:
                continue
            gap_x = max(other[0] - one[2], one[0] - other[2])
            gap_y = max(other[1] - one[3], one[1] - other[3])
            if gap_y > 0 and gap_x < 0 and -gap_x > TM2_RUN and gap_y < TM2_SPACE:
                close += 1
            elif gap_x > 0 and gap_y < 0 and -gap_y > TM2_RUN and gap_x < TM2_SPACE:
                close += 1
    if close:
        miss(level, f"{close} pairs of TopMetal2 lines closer than {TM2_SPACE} um (TM2.bR)")


def matcher_stubs(inst):
    """The matcher's TopMetal2 supply pins in chip coordinates, as (net, box) pairs."""
    x, y = inst.getLocation()
    stubs = []
    for net in ("VDD", "VSS"):
        for mpin in inst.getMaster().findMTerm(net).getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "TopMetal2":
                    stubs.append((net, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return stubs


def check_straps(level, block):
    """Every matcher stub meets a chip strap of its own net and no other, and
    the chip draws nothing on the top layers over the matcher."""
    matchers = [inst for inst in block.getInsts() if inst.getMaster().getName() == "katun_match"]
    if not matchers:
        miss(level, "no matcher in the floorplan")
    wires = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                wires.append((net.getName(), layers, box))
    for inst in matchers:
        outline = inst.getBBox()
        area = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
        over = [(net, layers) for net, layers, box in wires if layers & TOP_LAYERS and overlap(box, area)]
        if over:
            miss(level, f"{len(over)} supply shapes of the chip on {', '.join(sorted(over[0][1]))} over the matcher")
        stubs = matcher_stubs(inst)
        if not stubs:
            miss(level, "the matcher has no TopMetal2 supply stubs")
        for net, stub in stubs:
            met = set()
            for other, layers, box in wires:
                if "TopMetal2" not in layers or box.isVia():
                    continue
                # Touching counts, since a strap ends on the stub's outer edge
                if box.xMin() <= stub[2] and stub[0] <= box.xMax() and box.yMin() < stub[3] and stub[1] < box.yMax():
                    met.add(other)
            y = microns(block, (stub[1] + stub[3]) / 2)
            if met - {net}:
                miss(level, f"{net} stub at y {y:.2f} um meets a {' and '.join(sorted(met - {net}))} strap")
            elif net not in met:
                miss(level, f"{net} stub at y {y:.2f} um meets no strap")
        notes.append(f"{level}: {len(stubs)} matcher stubs checked against the chip's TopMetal2 straps")


def check_match(results):
    level = "match"
    floorplan = results / "2_floorplan.odb"
    placed = next((p for p in (results / "3_place.odb", results / "3_3_place_gp.odb") if p.exists()), None)
    if not floorplan.exists() or placed is None:
        miss(level, f"no floorplan and placed database under {results}")
        return None
    db, block = load(floorplan)
    utilization = std_cell_area(block) / core_area(block)
    if not MATCH_MIN_UTILIZATION <= utilization <= UTILIZATION + 0.005:
        miss(level, f"starting utilization {100 * utilization:.1f}%, outside {100 * MATCH_MIN_UTILIZATION:.0f} to 52%")
    notes.append(f"{level}: starting utilization {100 * utilization:.1f}% of {core_area(block):.0f} um2")
    cell_area = std_cell_area(block)

    db, block = load(placed)
    notes.append(f"{level}: checked {placed}")
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins or pins[0].getPlacementStatus() == "NONE":
            miss(level, f"pin {name} is not placed")
            continue
        box = pins[0].getBBox()
        side = side_of(block, box)
        west_half = (box.xMin() + box.xMax()) / 2 < middle
        bank = None
        found = re.fullmatch(r"st_(valid|set)\[(\d)\]", name)
        if found:
            bank = int(found.group(2))
        found = re.fullmatch(r"st_addr\[(\d+)\]", name)
        if found:
            bank = int(found.group(1)) // 8
        if bank is not None:
            want = "north" if bank < 4 else "south"
            if side != want or west_half != (bank % 2 == 0):
                miss(level, f"pin {name} of bank {bank} on the {side} edge, {'west' if west_half else 'east'} half")
            continue
        if re.fullmatch(r"(loc|vote)_.*", name) and side != "east":
            miss(level, f"pin {name} on the {side} edge, not east")
        if re.fullmatch(r"clk|rst_n|test_mode|scan_.*", name) and side != "west":
            miss(level, f"pin {name} on the {side} edge, not west")
    check_scan(level, block)
    check_layers(level, block)
    return cell_area


def check_chip(results, match_cells, floorplan=None):
    level = "chip"
    floorplan = floorplan or results / "2_floorplan.odb"
    placed = next((p for p in (results / "3_place.odb", results / "3_3_place_gp.odb") if p.exists()), None)
    if floorplan.exists():
        db, block = load(floorplan)
        notes.append(f"{level}: power grid checked on {floorplan}")
        check_straps(level, block)
    if not floorplan.exists() or placed is None:
        notes.append(f"chip: no placed database under {results}, not checked")
        return
    db, block = load(placed)
    notes.append(f"{level}: checked {placed}")
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    die = block.getDieArea()

    # Outline and utilization of both levels' cells and the SRAMs
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    matchers = [inst for inst in block.getInsts() if inst.getMaster().getName() == "katun_match"]
    sram_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in srams)
    fdb, fblock = load(floorplan)
    utilization = (std_cell_area(fblock) + (match_cells or 0) + sram_area) / core_area(fblock)
    notes.append(f"{level}: starting utilization {100 * utilization:.1f}% of both levels' cells and the SRAMs")
    if utilization > UTILIZATION + 0.005:
        miss(level, f"starting utilization {100 * utilization:.1f}% over 52%")
    aspect = die.dx() / die.dy()
    if not 1.0 <= max(aspect, 1 / aspect) <= 1.2:
        miss(level, f"die aspect ratio {aspect:.3f}")

    # Keep-out at the north-east core corner
    keep = (core.xMax() - int(KEEPOUT * dbu), core.yMax() - int(KEEPOUT * dbu), core.xMax(), core.yMax())
    for row in block.getRows():
        if overlap(row.getBBox(), keep):
            miss(level, f"row {row.getName()} reaches into the keep-out")
            break
    for inst in block.getInsts():
        if overlap(inst.getBBox(), keep) and not inst.getMaster().isPad():
            miss(level, f"instance {inst.getName()} in the keep-out")
            break
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= keep[0] and box.yMin() <= keep[1] and box.xMax() >= keep[2] and box.yMax() >= keep[3]:
            blocked.add(box.getTechLayer().getName())
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            miss(level, f"keep-out has no routing blockage on {layer}")

    # Macros: the two SRAM groups and the matcher between them
    if len(srams) != 8 or len(matchers) != 1:
        miss(level, f"{len(srams)} SRAMs and {len(matchers)} matchers placed")
    middle_y = (core.yMin() + core.yMax()) / 2
    for inst in srams:
        found = re.search(r"g_bank\W+(\d)", inst.getName())
        if not found:
            miss(level, f"SRAM {inst.getName()} has no bank number")
            continue
        bank = int(found.group(1))
        orient = inst.getOrient()
        if orient != SRAM_ORIENT[bank]:
            miss(level, f"SRAM of bank {bank} is {orient}, not {SRAM_ORIENT[bank]}")
        box = inst.getBBox()
        north = (box.yMin() + box.yMax()) / 2 > middle_y
        if north != (bank < 4):
            miss(level, f"SRAM of bank {bank} in the {'north' if north else 'south'} group")
    for inst in matchers:
        box = inst.getBBox()
        if inst.getOrient() != "R0":
            miss(level, f"matcher is {inst.getOrient()}")
        above = [s.getBBox().yMin() for s in srams if s.getBBox().yMin() > middle_y]
        below = [s.getBBox().yMax() for s in srams if s.getBBox().yMax() < middle_y]
        if above and below and not (max(below) <= box.yMin() and box.yMax() <= min(above)):
            miss(level, "matcher is not in the band between the SRAM groups")

    # Pads on their sides
    for inst in block.getInsts():
        if not inst.getMaster().isPad() or not inst.getName().startswith("u_pad_"):
            continue
        port = inst.getName()[len("u_pad_"):]
        side = side_of(block, inst.getBBox())
        letter = re.match(r"([wnse])_(io)?v(dd|ss)\d+$", port)
        if letter:
            want = {"w": "west", "n": "north", "s": "south", "e": "east"}[letter.group(1)]
        else:
            port = re.sub(r"_(\d+)$", "", port)
            want = next((s for s, pattern in PAD_SIDES.items() if re.fullmatch(pattern, port)), None)
        if want and side != want:
            miss(level, f"pad {inst.getName()} on the {side} side, not {want}")

    check_scan(level, block)
    check_layers(level, block)
    check_tm2(level, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-floorplan", type=Path, help="chip floorplan database in place of the build's")
    args = parser.parse_args()
    build = Path(os.environ.get("KATUN_BUILD", "build/orfs"))
    match_cells = check_match(build / "match" / "results" / "ihp-sg13g2" / "match" / "base")
    check_chip(build / "chip" / "results" / "ihp-sg13g2" / "chip" / "base", match_cells, args.chip_floorplan)
    for note in notes:
        print(f"check_floorplan: {note}")
    for text in misses:
        print(f"check_floorplan: MISS {text}")
    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
