"""DC current density on the supply grid against the technology LEF's limits, run by openroad -python.

The currents are the IR check's ir/NET.current.csv files, which signoff writes with
OpenROAD's analyze_power_grid -enable_em -em_outfile: one row per resistor of the
grid, its two nodes (layer, x and y in um) and its current in amperes. A row between
two layers is a via array, and a row on one layer a piece of a strap or rail.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

BUCKET_UM = 20.0
SLANT_STEP_UM = 0.5
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(text):
    print(f"check_current_density: FAIL {text}")
    sys.exit(1)


def lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    if not Path(path).is_file():
        fail(f"no technology LEF at {path}")
    limits = {}
    kinds = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*TYPE\s+(\w+)", line)
        if found and layer:
            kinds[layer] = found.group(1)
        found = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line)
        if found and layer:
            limits[layer] = float(found.group(1))
        if re.match(rf"\s*END\s+{re.escape(layer or '')}\s*$", line):
            layer = None
    if not limits:
        fail(f"no DCCURRENTDENSITY in {path}")
    return limits, kinds


def placed_box(transform, geometry):
    """A master's pin rectangle where the instance puts it."""
    corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def buckets(box, size):
    for bx in range(int(box[0] // size), int(box[2] // size) + 1):
        for by in range(int(box[1] // size), int(box[3] // size) + 1):
            yield bx, by


class Grid:
    """A net's strap, rail and pin rectangles and its via arrays, found by point."""

    def __init__(self, block, net):
        self.dbu = block.getDefUnits()
        self.size = round(BUCKET_UM * self.dbu)
        self.net = net.getName()
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.pins = defaultdict(list)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.getMaster().getType().startswith("CORE"):
                continue
            transform = inst.getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() is None:
                        continue
                    rect = placed_box(transform, geometry)
                    for key in buckets(rect, self.size):
                        self.pins[(geometry.getTechLayer().getName(),) + key].append(rect)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # The block's own supply pins, where the IR check feeds a partition
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    self.add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # Supply pins of macros, pad cells, pad fillers and bond pads carry grid current too
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getType().startswith("CORE"):
                continue
            transform = inst.getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    self.add_wire(layer.getName(), placed_box(transform, geometry))

    def add_wire(self, layer, box):
        for key in buckets(box, self.size):
            self.wires[(layer,) + key].append(box)

    def add_via(self, sbox):
        cuts = defaultdict(int)
        via = sbox.getBlockVia() or sbox.getTechVia()
        x, y = sbox.getViaXY()
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer.getType() == "CUT":
                cuts[layer.getName()] += 1
            else:
                self.add_wire(layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
        rect = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
        for cut, count in cuts.items():
            for key in buckets(rect, self.size):
                self.vias[(cut,) + key].append((rect, count))

    def width(self, layer, start, end):
        """Width across the piece of the rectangles that cover it, the narrowest place along it.

        A piece can run from one rectangle into the next, as from one pad cell's
        supply rail into its neighbour's, so the rectangles are joined along it.
        """
        along = 0 if start[1] == end[1] else 1
        across = 1 - along
        low = min(start[along], end[along])
        high = max(start[along], end[along])
        line = start[across]
        boxes = set()
        first = [int(low // self.size), int(line // self.size)]
        last = [int(high // self.size), int(line // self.size)]
        for step in range(first[0], last[0] + 1):
            key = (layer, step, first[1]) if along == 0 else (layer, first[1], step)
            for box in self.wires.get(key, []):
                if box[across] <= line <= box[across + 2] and box[along] <= high and low <= box[along + 2]:
                    boxes.add(box)
        if not boxes:
            return None
        if low == high:
            widths = [box[across + 2] - box[across] for box in boxes if box[along] <= low <= box[along + 2]]
            return min(widths) / self.dbu if widths else None
        marks = sorted({low, high} | {box[along] for box in boxes if low < box[along] < high}
                       | {box[along + 2] for box in boxes if low < box[along + 2] < high})
        narrowest = None
        for left, right in zip(marks, marks[1:]):
            middle = (left + right) / 2
            widths = [box[across + 2] - box[across] for box in boxes if box[along] <= middle <= box[along + 2]]
            if not widths:
                return None
            narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
        return narrowest / self.dbu

    def slanted_width(self, layer, start, end):
        """Width of a slanted piece across its main direction, the narrowest place along it.

        Every point of the piece, in steps of SLANT_STEP_UM, must lie in a rectangle of the net.
        """
        across = 0 if abs(end[1] - start[1]) >= abs(end[0] - start[0]) else 1
        steps = max(1, math.ceil(math.dist(start, end) / (SLANT_STEP_UM * self.dbu)))
        narrowest = None
        for step in range(steps + 1):
            point = tuple(start[axis] + (end[axis] - start[axis]) * step / steps for axis in (0, 1))
            key = (layer, int(point[0] // self.size), int(point[1] // self.size))
            widths = [
                box[across + 2] - box[across]
                for box in self.wires.get(key, [])
                if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
            ]
            if not widths:
                return None
            narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
        return narrowest / self.dbu

    def cuts(self, cut, start, end):
        """Cuts of the via array under the two nodes, which the solver may put a little apart."""
        low = (min(start[0], end[0]), min(start[1], end[1]))
        high = (max(start[0], end[0]), max(start[1], end[1]))
        counts = set()
        for point in (start, end):
            key = (cut, int(point[0] // self.size), int(point[1] // self.size))
            counts.update(
                (rect, count) for rect, count in self.vias.get(key, [])
                if rect[0] <= high[0] and low[0] <= rect[2] and rect[1] <= high[1] and low[1] <= rect[3]
            )
        return min(count for _, count in counts) if counts else None

    def on_pin_or_wire(self, layer, point):
        """The node lies in a row cell's supply pin or on a wire of the net."""
        key = (layer, int(point[0] // self.size), int(point[1] // self.size))
        return any(
            rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]
            for rect in self.pins.get(key, []) + self.wires.get(key, [])
        )

    def in_cell_pins(self, layer, start, end):
        """One node lies in a row cell's supply pin, and the other in a pin or on a wire."""
        def in_pin(point):
            key = (layer, int(point[0] // self.size), int(point[1] // self.size))
            return any(rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3] for rect in self.pins.get(key, []))

        return any(in_pin(point) for point in (start, end)) and all(self.on_pin_or_wire(layer, point) for point in (start, end))


def cut_between(tech, lower, upper):
    """The cut layer between two routing layers."""
    bottom = tech.findLayer(lower)
    top = tech.findLayer(upper)
    if bottom is None or top is None:
        return None
    if bottom.getRoutingLevel() > top.getRoutingLevel():
        bottom, top = top, bottom
    above = bottom.getUpperLayer()
    return above.getName() if above is not None and above.getUpperLayer() == top else None


def check_net(block, tech, path, limits, worst, unmatched, misses, pins):
    net_name = path.name[: -len(".current.csv")]
    net = block.findNet(net_name)
    if net is None:
        fail(f"{path} names net {net_name}, which is not in the database")
    grid = Grid(block, net)
    dbu = block.getDefUnits()
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path} does not start with the em_outfile header")
        for row in reader:
            rows += 1
            layer0, layer1 = row[0], row[3]
            start = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
            end = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
            milliamps = abs(float(row[6])) * 1e3
            piece = f"({row[1]}, {row[2]}) to ({row[4]}, {row[5]})"
            if layer0 == layer1:
                layer = layer0
                slanted = start[0] != end[0] and start[1] != end[1]
                width = None if slanted else grid.width(layer, start, end)
                # The solver joins the cells' own supply pins to each other and to the rail,
                # slanted or along the pins. Each node must still lie in a pin or on a wire.
                if (slanted or width is None) and grid.in_cell_pins(layer, start, end):
                    pins[net_name] += 1
                    continue
                # Inside wide shapes, such as the ring's corners, the solver's mesh runs slanted too
                if slanted:
                    width = grid.slanted_width(layer, start, end)
                if width is None:
                    unmatched[(net_name, layer)] += 1
                    misses.setdefault((net_name, layer), piece)
                    continue
                allowed = limits.get(layer, 0) * width
                where = f"{width:g} um wide"
            else:
                layer = cut_between(tech, layer0, layer1)
                count = grid.cuts(layer, start, end) if layer else None
                if count is None:
                    unmatched[(net_name, layer or f"{layer0}-{layer1}")] += 1
                    misses.setdefault((net_name, layer or f"{layer0}-{layer1}"), piece)
                    continue
                allowed = limits.get(layer, 0) * count
                where = f"{count} cuts"
            if allowed <= 0:
                fail(f"no current limit for {layer} in the technology LEF")
            ratio = milliamps / allowed
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, milliamps, allowed, net_name, where, row[1], row[2])
    if rows == 0:
        fail(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True, help="the routed database that the IR check read")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files")
    args = parser.parse_args()

    limits, kinds = lef_limits(args.lef)
    if not Path(args.odb).is_file():
        fail(f"no database at {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()

    worst = {}
    unmatched = defaultdict(int)
    misses = {}
    pins = defaultdict(int)
    rows = 0
    for name in args.currents:
        path = Path(name)
        if not path.is_file() or not path.name.endswith(".current.csv"):
            fail(f"no current file at {name}")
        rows += check_net(block, tech, path, limits, worst, unmatched, misses, pins)

    over = []
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        ratio, milliamps, allowed, net, where, x, y = worst[layer]
        unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA/cut"
        print(
            f"check_current_density: {layer:9s} worst {100 * ratio:6.1f}% of the limit, {milliamps:.4f} of"
            f" {allowed:.4f} mA ({limits[layer]:g} {unit}, {where}) on {net} at ({x}, {y})"
        )
        if ratio > 1:
            over.append(f"{layer} at {100 * ratio:.0f}%")
    for (net, layer), count in sorted(unmatched.items()):
        print(f"check_current_density: MISS {count} resistors of {net} on {layer} match no wire or via in the database,"
              f" first {misses[(net, layer)]}")

    for net, count in sorted(pins.items()):
        print(f"check_current_density: note: {count} pieces of {net} inside cell supply pins are left to the cell library")
    peak = max((entry[0] for entry in worst.values()), default=0)
    figures = f"{rows} resistors of {len(args.currents)} nets, worst {100 * peak:.1f}% of the limit"
    if over or unmatched:
        fail(f"{figures}, over the limit: {', '.join(over) or 'none'}, unmatched: {sum(unmatched.values())}")
    print(f"check_current_density: PASS {figures}")


if __name__ == "__main__":
    main()
