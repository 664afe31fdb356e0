"""Trace the scan chains of a stitched netlist and write their lengths for the flush testbench."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 6
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean(name):
    """One spelling for escaped and plain names."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        found = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
        if not found:
            sys.exit(f"scan_chains: no module {top} in {path}")
        self.path = path
        self.top = top
        self.text = text
        self.widths = {}
        self.alias = {}
        self.instances = {}
        self.spans = {}
        body = found.group(1)
        offset = found.start(1)
        for statement in re.finditer(r"[^;]+;", body):
            self.read_statement(statement.group(0), offset + statement.start())
        self.loads = {}
        for inst, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.loads.setdefault(self.find(net), []).append((inst, key))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = re.findall(IDENTIFIER + r"|\d+'[bh][0-9a-fA-F]+", expression[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        name = clean(expression)
        if name in self.widths and not name.endswith("]"):
            high, low = self.widths[name]
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]

    def read_statement(self, statement, position):
        words = statement.strip()
        declared = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*);", words, re.S)
        if declared:
            if declared.group(2) is not None:
                for name in declared.group(4).split(","):
                    self.widths[clean(name)] = (int(declared.group(2)), int(declared.group(3)))
            return
        assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*);", words, re.S)
        if assigned:
            left, right = self.bits(assigned.group(1)), self.bits(assigned.group(2))
            for one, other in zip(left, right):
                one, other = self.find(one), self.find(other)
                if one != other:
                    self.alias[one] = other
            return
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;", words, re.S)
        if not instance:
            return
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
            pins[pin.group(1)] = self.bits(pin.group(2))
        name = clean(instance.group(2))
        self.instances[name] = (instance.group(1), pins)
        self.spans[name] = (position, position + len(statement))

    def spelled(self, name):
        """A net name as Verilog source, escaped where needed."""
        bit = re.fullmatch(r"(\w+)\[\d+\]", name)
        if re.fullmatch(r"[A-Za-z_]\w*", name) or (bit and bit.group(1) in self.widths):
            return name
        return f"\\{name} "

    def pin_net(self, inst, pin):
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bit and bit.group(1) in self.instances[inst][1]:
            nets = self.instances[inst][1][bit.group(1)]
            index = len(nets) - 1 - int(bit.group(2))
            return self.find(nets[index]) if 0 <= index < len(nets) else None
        nets = self.instances[inst][1].get(pin)
        return self.find(nets[0]) if nets else None

    def scan_flops(self):
        return [name for name, (cell, _) in self.instances.items() if cell.startswith("sg13g2_sdf")]

    def chain_loads(self, net):
        """Pins on a net, looking through buffers and delay cells."""
        pins = []
        for inst, pin in self.loads.get(net, []):
            cell, _ = self.instances[inst]
            if PASS_THROUGH.match(cell) and pin == "A":
                pins += self.chain_loads(self.pin_net(inst, "X"))
            elif pin not in ("Q", "Q_N", "X", "Y"):
                pins.append((inst, pin))
        return pins

    def trace(self, start, is_end):
        """Scan flops from a start net until is_end(net, loads) holds."""
        path = []
        seen = set()
        net = self.find(start)
        while True:
            loads = self.chain_loads(net)
            if is_end(net, loads):
                return path
            shifts = [inst for inst, pin in loads if pin == "SCD"]
            if len(shifts) != 1 or shifts[0] in seen:
                raise ValueError(f"chain breaks after {len(path)} flops at net {net} ({len(shifts)} shift inputs)")
            seen.add(shifts[0])
            path.append(shifts[0])
            net = self.pin_net(shifts[0], "Q")


def upstream(netlist, net):
    """A net and the nets that reach it through buffers and delay cells."""
    nets = {net}
    grown = True
    while grown:
        grown = False
        for inst, (cell, _) in netlist.instances.items():
            if PASS_THROUGH.match(cell) and netlist.pin_net(inst, "X") in nets:
                source = netlist.pin_net(inst, "A")
                if source not in nets:
                    nets.add(source)
                    grown = True
    return nets


def match_chains(netlist):
    ends = {}
    for k in range(CHAINS):
        for net in upstream(netlist, netlist.find(f"scan_out[{k}]")):
            ends[net] = k
    lengths = []
    for k in range(CHAINS):
        def is_end(net, loads, k=k):
            if net in ends and ends[net] != k:
                raise ValueError(f"chain {k} leaves on scan_out[{ends[net]}]")
            return net in ends
        lengths.append(len(netlist.trace(f"scan_in[{k}]", is_end)))
    return lengths


def chip_chains(netlist):
    matchers = [name for name, (cell, _) in netlist.instances.items() if cell == "katun_match"]
    if len(matchers) != 1:
        raise ValueError(f"{len(matchers)} katun_match instances")
    matcher = matchers[0]
    lengths = []
    for k in range(CHAINS):
        for pad in (f"u_pad_pa_data_{k}", f"u_pad_gnt_data_{k}"):
            if pad not in netlist.instances:
                raise ValueError(f"no pad {pad}")

        # The pad drives the matcher's scan input directly, as in the RTL
        into = [pin for inst, pin in netlist.chain_loads(netlist.pin_net(f"u_pad_pa_data_{k}", "p2c"))
                if inst == matcher]
        if into != [f"scan_in[{k}]"]:
            raise ValueError(f"pad pa_data[{k}] reaches the matcher at {into}")

        # The top's flops follow the matcher, up to the test mux of the gnt_data pad
        def is_end(net, loads, k=k):
            if any(pin == "SCD" for _, pin in loads):
                return False
            pads = set()
            for inst, pin in loads:
                cell, pins = netlist.instances[inst]
                for output in ("X", "Y"):
                    if output in pins:
                        pads.update(load for load, _ in netlist.chain_loads(netlist.pin_net(inst, output))
                                    if load.startswith("u_pad_gnt_data_"))
            if pads != {f"u_pad_gnt_data_{k}"}:
                raise ValueError(f"chain {k} ends on {sorted(pads) or 'no gnt_data pad'}")
            return True
        lengths.append(len(netlist.trace(netlist.pin_net(matcher, f"scan_out[{k}]"), is_end)))
    return lengths


def counted(netlist, lengths):
    flops = len(netlist.scan_flops())
    print(f"scan_chains: {netlist.top}: chains {lengths}, {sum(lengths)} of {flops} scan flops")
    if sum(lengths) != flops:
        raise ValueError(f"{flops - sum(lengths)} scan flops of {netlist.top} are on no chain")


def add_fault(netlist, kind, out):
    """A copy of the netlist with one chain broken in the middle of chain 0."""
    if netlist.top == "katun_match":
        start = "scan_in[0]"
    else:
        matcher = next(name for name, (cell, _) in netlist.instances.items() if cell == "katun_match")
        start = netlist.pin_net(matcher, "scan_out[0]")
    path = netlist.trace(start, lambda net, loads: not any(pin == "SCD" for _, pin in loads))
    victim = path[len(path) // 2]
    first, last = netlist.spans[victim]
    statement = netlist.text[first:last]
    if kind == "skip":
        # Shift from the flop two places back, so that one flop drops out
        source = netlist.spelled(netlist.instances[path[len(path) // 2 - 1]][1]["SCD"][0])
        statement = re.sub(r"\.SCD\s*\([^)]*\)", lambda _: f".SCD({source})", statement)
    else:
        statement = re.sub(r"\.SCE\s*\([^)]*\)", ".SCE(1'b0)", statement)
    Path(out).write_text(netlist.text[:first] + statement + netlist.text[last:])
    print(f"scan_chains: {out}: {kind} fault at {victim}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--match-netlist", help="the matcher's netlist, at the chip")
    parser.add_argument("--out", help="header with the chain lengths")
    parser.add_argument("--fault", choices=["skip", "hold"], help="write a broken copy to --out instead")
    args = parser.parse_args()

    top = "katun_chip" if args.match_netlist else "katun_match"
    netlist = Netlist(args.netlist, top)
    if args.fault:
        add_fault(netlist, args.fault, args.out)
        return
    try:
        lengths = match_chains(netlist) if top == "katun_match" else chip_chains(netlist)
        counted(netlist, lengths)
        if args.match_netlist:
            matcher = Netlist(args.match_netlist, "katun_match")
            inner = match_chains(matcher)
            counted(matcher, inner)
            lengths = [outer + own for outer, own in zip(lengths, inner)]
    except ValueError as problem:
        sys.exit(f"scan_chains: FAIL, {problem}")
    print(f"scan_chains: chain lengths {lengths}")
    if args.out:
        values = ", ".join(str(length) for length in lengths)
        Path(args.out).write_text(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{values}}};\n")


main()
