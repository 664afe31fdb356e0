"""Read-back of the hand-off views: GDS, LEF, Liberty, netlist, SPEF and the timer's reading of each SDC."""

import argparse
import re
import sys
from pathlib import Path

failures = []


def miss(text):
    failures.append(text)
    print(f"handoff_check: MISS {text}")


def readable(path):
    if not Path(path).is_file():
        print(f"handoff_check: FAIL no file at {path}")
        sys.exit(1)
    return Path(path)


def verdict(what):
    if failures:
        print(f"handoff_check: FAIL {what}, {len(failures)} misses")
        sys.exit(1)
    print(f"handoff_check: PASS {what}")


def bits(name, high, low):
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def plain(token):
    """A net name as the SPEF and the timer spell it."""
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """Ports, nets and connections of one module of a flat gate-level netlist."""

    def __init__(self, path, module):
        text = readable(path).read_text()
        start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
        if start is None:
            print(f"handoff_check: FAIL no module {module} in {path}")
            sys.exit(1)
        end = text.index("endmodule", start.end())
        tokens = [token for token in TOKEN.findall(text[start.end():end]) if not token.startswith(("//", "/*"))]
        self.ports = {}
        self.nets = set()
        self.pins = {}
        self.cells = {}
        self.aliases = []
        self._parse(tokens)

    def _statements(self, tokens):
        statement = []
        for token in tokens:
            statement.append(token)
            if token == ";":
                yield statement
                statement = []

    def _parse(self, tokens):
        # Skip the port list of the header
        depth = 0
        for position, token in enumerate(tokens):
            depth += token == "("
            depth -= token == ")"
            if token == ";" and depth == 0:
                break
        for statement in self._statements(tokens[position + 1:]):
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                self._declare(keyword, statement[1:-1])
            elif keyword == "assign":
                self.aliases.append(self._references(statement[1:-1]))
            elif len(statement) > 3 and statement[2] == "(":
                self._instance(statement)

    def _declare(self, keyword, words):
        high = low = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            for name in bits(plain(word), high, low):
                self.nets.add(name)
                if keyword != "wire":
                    self.ports[name] = keyword

    def _references(self, words):
        names = []
        for index, word in enumerate(words):
            if word in "{}(),=" or re.match(r"\d", word) or word in ("[", "]", ":"):
                continue
            if index > 0 and words[index - 1] == "[":
                continue
            name = plain(word)
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                name = f"{name}[{words[index + 2]}]"
            names.append(name)
        return names

    def _instance(self, statement):
        cell, instance = statement[0], plain(statement[1])
        self.cells[instance] = cell
        body = statement[3:-2]
        index = 0
        while index < len(body):
            if body[index] == "." and index + 2 < len(body) and body[index + 2] == "(":
                pin = body[index + 1]
                depth, close = 1, index + 3
                while depth:
                    depth += body[close] == "("
                    depth -= body[close] == ")"
                    close += 1
                for name in self._references(body[index + 3:close - 1]):
                    self.pins.setdefault(name, []).append((cell, f"{instance}/{pin}"))
                index = close
            else:
                index += 1


# LEF and Liberty

def lef_pins(path, macro):
    pins = {}
    inside = None
    current = None
    for line in readable(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            current = plain(words[1])
            pins[current] = {"direction": "", "use": "SIGNAL"}
        elif inside and current and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1].lower()
        elif inside and current and words[0] == "USE":
            pins[current]["use"] = words[1]
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    if not pins:
        miss(f"{path} has no pins for macro {macro}")
    return pins


def liberty(path, cell):
    """Pins with their direction, and the nominal conditions, of one cell."""
    text = readable(path).read_text()
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)", text, re.M)
        nominal[key] = float(found.group(1)) if found else None
    types = {}
    for found in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", found.group(2))
        stop = re.search(r"bit_to\s*:\s*(\d+)", found.group(2))
        types[found.group(1)] = (int(start.group(1)), int(stop.group(1)))
    opening = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    pins = {}
    if opening is None:
        miss(f"{path} has no cell {cell}")
        return pins, nominal
    depth, position = 1, opening.end()
    stack = []
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*([^;{}]+);|\}')
    while depth and position < len(text):
        found = pattern.search(text, position)
        if found is None:
            break
        position = found.end()
        if found.group(0) == "}":
            depth -= 1
            group = stack.pop() if stack else None
            # A bus gives its direction to the bits that do not state their own
            if group and group["kind"] == "bus":
                start, stop = types.get(group.get("bus_type", ""), (None, None))
                if start is None:
                    miss(f"{path}: bus {group['name']} has an unknown type")
                    continue
                for bit in bits(group["name"], start, stop):
                    pins[bit] = pins.get(bit) or group.get("direction", "")
        elif found.group(1):
            depth += 1
            stack.append({"kind": found.group(1), "name": found.group(2)})
        elif stack and stack[-1]["kind"] in ("pin", "bus") and found.group(3) in ("direction", "bus_type"):
            stack[-1][found.group(3)] = found.group(4).strip().strip('"')
            if stack[-1]["kind"] == "pin" and found.group(3) == "direction":
                pins[stack[-1]["name"]] = stack[-1]["direction"]
    return pins, nominal


def corner_conditions(corner):
    """Voltage and temperature in a corner name such as fast_1p32V_m40C."""
    found = re.search(r"(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if found is None:
        return None
    voltage = float(f"{found.group(1)}.{found.group(2)}")
    temperature = -float(found.group(4)) if found.group(3) else float(found.group(4))
    return voltage, temperature


def check_pins(args):
    netlist = Netlist(args.netlist, args.module)
    ports = netlist.ports
    print(f"handoff_check: {args.netlist} module {args.module} has {len(ports)} port bits")

    lef = lef_pins(args.lef, args.module)
    supplies = {name for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin["direction"] for name, pin in lef.items() if name not in supplies}
    compare(f"LEF {args.lef}", signals, ports)
    print(f"handoff_check: LEF has {len(signals)} signal pins and the supplies {' '.join(sorted(supplies))}")

    for entry in args.lib:
        corner, _, path = entry.partition("=")
        pins, nominal = liberty(path, args.module)
        # The abstract writer lists the supply pins as inputs, so they are set aside here
        compare(f"Liberty {path}", {name: direction for name, direction in pins.items() if name not in supplies}, ports)
        expected = corner_conditions(corner)
        if expected and (nominal["nom_voltage"], nominal["nom_temperature"]) != expected:
            miss(f"Liberty {path} is characterized at {nominal['nom_voltage']} V and {nominal['nom_temperature']} C,"
                 f" not at its corner {corner}")
        print(f"handoff_check: Liberty {corner} has {len(pins)} pins at {nominal['nom_voltage']} V,"
              f" {nominal['nom_temperature']} C")
    verdict(f"LEF and Liberty pins of {args.module} equal the netlist's ports")


def compare(view, pins, ports):
    for name in sorted(set(ports) - set(pins)):
        miss(f"{view} lacks the port {name}")
    for name in sorted(set(pins) - set(ports)):
        miss(f"{view} has a pin {name} that the netlist lacks")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] and pins[name] != ports[name]:
            miss(f"{view} gives {name} as {pins[name]}, the netlist as {ports[name]}")


# SPEF

def spef_nets(path):
    names = {}
    ports = set()
    nets = []
    instances = set()
    section = None
    design = None
    with open(readable(path)) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                token = line.split()[1]
                nets.append(names.get(token, token))
            elif line.startswith("*I "):
                instance = line.split()[1].rsplit(":", 1)[0]
                instances.add(names.get(instance, instance).replace("\\", ""))
            elif section == "map" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif section == "ports" and line.strip():
                ports.add(line.split()[0].replace("\\", ""))
    return design, [name.replace("\\", "") for name in nets], ports, instances


def groups(netlist):
    """Nets joined by assignments, each under one of its names."""
    leader = {}

    def find(name):
        while leader.get(name, name) != name:
            name = leader[name]
        return name

    for names in netlist.aliases:
        for name in names[1:]:
            leader[find(name)] = find(names[0])
    members = {}
    for name in netlist.nets | set(netlist.pins):
        members.setdefault(find(name), []).append(name)
    return members.values()


def check_spef(args):
    netlist = Netlist(args.netlist, args.module)
    pad_cells = tuple(args.pad_cells)
    loaded = []
    for names in groups(netlist):
        pins = [pin for name in names for pin in netlist.pins.get(name, [])]
        ports = [name for name in names if name in netlist.ports]
        if len(pins) + len(ports) < 2 or set(names) & set(args.supply_nets):
            continue
        # A port's wire to its pad cell lies under the bond pad and carries no routing
        if ports and all(cell.startswith(pad_cells) for cell, _ in pins):
            continue
        loaded.append(names)
    print(f"handoff_check: {args.netlist} has {len(netlist.nets)} nets, {len(loaded)} of them wired between cells")
    for path in args.spef:
        design, nets, ports, instances = spef_nets(path)
        before = len(failures)
        if design != args.module:
            miss(f"{path} is for design {design}, not {args.module}")
        unknown = [name for name in nets if name not in netlist.nets]
        for name in unknown[:10]:
            miss(f"{path}: net {name} is not in the netlist")
        if len(unknown) > 10:
            miss(f"{path}: {len(unknown) - 10} more nets that the netlist lacks")
        strangers = sorted(instances - set(netlist.cells))
        for name in strangers[:10]:
            miss(f"{path}: instance {name} is not in the netlist")
        if len(strangers) > 10:
            miss(f"{path}: {len(strangers) - 10} more instances that the netlist lacks")
        extracted = set(nets)
        absent = sorted(names[0] for names in loaded if not extracted & set(names))
        for name in absent[:10]:
            miss(f"{path}: netlist net {name} has no parasitics")
        if len(absent) > 10:
            miss(f"{path}: {len(absent) - 10} more netlist nets without parasitics")
        for name in sorted(set(netlist.ports) - ports):
            miss(f"{path}: port {name} is not in its port section")
        state = "matches" if len(failures) == before else "does not match"
        print(f"handoff_check: {path} has {len(nets)} nets, {len(instances)} instances and {len(ports)} ports,"
              f" {state} the netlist")
    verdict(f"SPEF nets of {args.module} against its netlist")


# Timer's log of an SDC

def check_sdc(args):
    for path in args.log:
        text = readable(path).read_text()
        begins = text.find("sdc read begins")
        found = re.search(r"^sdc read: (\d+) clocks, (\d+) ports", text, re.M)
        if begins < 0 or found is None:
            miss(f"{path}: the timer did not finish reading the SDC")
            continue
        warnings = [line for line in text[begins:found.start()].splitlines() if re.search(r"warning|error", line, re.I)]
        for line in warnings:
            miss(f"{path}: {line.strip()}")
        clocks, ports = (int(value) for value in found.groups())
        if clocks == 0:
            miss(f"{path}: no clock defined")
        print(f"handoff_check: {path}: {clocks} clocks on {ports} ports, {len(warnings)} warnings")
    verdict("SDC read by the timer without a warning")


# GDS

def def_size(path):
    """The die's width and height in um, from a DEF's header."""
    units = 1000
    with open(readable(path)) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                left, bottom, right, top = (int(value) for value in found.groups())
                return [(right - left) / units, (top - bottom) / units]
    miss(f"{path} has no DIEAREA")
    return None


def check_gds(args):
    import klayout.db as kdb

    numbers = {}
    for found in re.finditer(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@?\d*</source>", readable(args.lyp).read_text()):
        numbers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    layout = kdb.Layout()
    layout.read(str(readable(args.gds)))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff_check: {args.gds} top cells {' '.join(tops)}, {layout.cells()} cells, {layout.layers()} layers")
    if tops != [args.top]:
        miss(f"{args.gds} has top cells {tops}, not just {args.top}")
        verdict(f"GDS {args.gds}")
    top = layout.cell(args.top)
    box = top.dbbox()
    print(f"handoff_check: {args.top} spans {box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f})")
    size = args.size.split() if args.size else def_size(args.def_file) if args.def_file else None
    if size:
        width, height = (float(value) for value in size)
        if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
            miss(f"{args.top} spans {box.width():.2f} x {box.height():.2f} um, not {width:g} x {height:g} um")
    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    for name in args.layers:
        if name not in numbers:
            miss(f"the kit has no layer {name}")
        elif numbers[name] not in present:
            miss(f"{args.gds} has no {name} ({numbers[name][0]}/{numbers[name][1]})")
        else:
            shapes = top.begin_shapes_rec(layout.layer(*numbers[name]))
            if shapes.at_end():
                miss(f"{args.gds} has {name} declared but no shape on it")
    for name in args.cells:
        cell = layout.cell(name)
        if cell is None:
            miss(f"{args.gds} has no cell {name}")
            continue
        if cell.is_empty() or not any(not cell.shapes(index).is_empty() for index in layout.layer_indexes()):
            miss(f"{args.gds}: cell {name} is an empty abstract")
    verdict(f"GDS {args.gds} with top cell {args.top} and {len(args.layers)} layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--module", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", nargs="+", required=True, help="CORNER=PATH")

    spef = commands.add_parser("spef")
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--module", required=True)
    spef.add_argument("--pad-cells", nargs="*", default=["sg13g2_IOPad", "bondpad"])
    spef.add_argument("--supply-nets", nargs="*", default=["VDD", "VSS", "IOVDD", "IOVSS"])
    spef.add_argument("spef", nargs="+")

    sdc = commands.add_parser("sdc")
    sdc.add_argument("log", nargs="+")

    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--lyp", required=True)
    gds.add_argument("--layers", nargs="*", default=[])
    gds.add_argument("--cells", nargs="*", default=[])
    gds.add_argument("--size", help="width and height in um")
    gds.add_argument("--def", dest="def_file", help="a DEF whose die the top cell must span")

    args = parser.parse_args()
    {"pins": check_pins, "spef": check_spef, "sdc": check_sdc, "gds": check_gds}[args.command](args)


if __name__ == "__main__":
    main()
