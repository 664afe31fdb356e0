"""Pad list with board timing, from the chip database and the functional SDC, run by openroad -python."""

import argparse
import csv
import fnmatch
import subprocess
import sys
from pathlib import Path

import odb

PADS_PER_SIDE = 20
SIGNAL_PADS = 56
SUPPLY_PADS = 24

# Counter-clockwise from the north end of the west side, as QFN pins are numbered
RING = ["west", "south", "east", "north"]
DIRECTION = {"PAD_INPUT": "in", "PAD_OUTPUT": "out", "PAD_INOUT": "inout"}

# The SDC runs in tclsh with these commands recording what they are given
SDC_STUBS = r"""
proc emit {args} { puts [join $args "\t"] }
proc get_ports {patterns} { return [list ports {*}$patterns] }
proc all_outputs {} { return {ports @outputs} }
proc all_inputs {} { return {ports @inputs} }
proc all_clocks {} { return {clocks *} }
proc get_clocks {patterns} { return [list clocks {*}$patterns] }
proc get_pins {patterns} { return [list pins {*}$patterns] }
proc at_mean_arrival {clock args} { return [list -clock $clock] }

proc options {words} {
    set found {}
    set objects {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-max -min -rise -fall -setup -hold -add_delay -combinational -ignore_clock_latency
                -datapath_only -network_latency_included -source_latency_included -invert}} {
            dict set found $word 1
        } elseif {[string match -* $word] && ![string is double $word]} {
            incr i
            dict set found $word [lindex $words $i]
        } else {
            lappend objects $word
        }
    }
    return [list $found $objects]
}

proc side {found} {
    if {[dict exists $found -max] && ![dict exists $found -min]} { return max }
    if {[dict exists $found -min] && ![dict exists $found -max]} { return min }
    return both
}

proc port_delay {kind words} {
    lassign [options $words] found objects
    lassign $objects value target
    set clock [expr {[dict exists $found -clock] ? [dict get $found -clock] : ""}]
    if {[lindex $target 0] eq "ports"} { emit $kind $clock [side $found] $value {*}[lrange $target 1 end] }
}

proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_load {args} {
    lassign [options $args] found objects
    lassign $objects value target
    if {[lindex $target 0] eq "ports"} { emit load $value {*}[lrange $target 1 end] }
}

proc create_clock {args} {
    lassign [options $args] found objects
    set target [lindex $objects 0]
    if {[lindex $target 0] eq "ports"} { emit clock [dict get $found -name] [dict get $found -period] {*}[lrange $target 1 end] }
}

proc create_generated_clock {args} {
    lassign [options $args] found objects
    set target [lindex $objects 0]
    if {[lindex $target 0] eq "ports"} { emit generated [dict get $found -name] {*}[lrange $target 1 end] }
}

proc set_case_analysis {value target} {
    if {[lindex $target 0] eq "ports"} { emit static $value {*}[lrange $target 1 end] }
}

proc set_max_delay {args} {
    lassign [options $args] found objects
    foreach way {-from -to} {
        if {[dict exists $found $way] && [lindex [dict get $found $way] 0] eq "ports"} {
            emit bounded [lindex $objects 0] {*}[lrange [dict get $found $way] 1 end]
        }
    }
}

rename source tcl_source
proc source {path} {
    # Sign-off's SDC procedures need a timer, and at_mean_arrival above stands in for them
    if {[file tail $path] eq "sdc.tcl"} return
    uplevel #0 [list tcl_source $path]
}

proc unknown {args} {}
"""


def fail(text):
    print(f"pad_list: FAIL {text}")
    sys.exit(1)


def read_sdc(path):
    """Port delays, loads, clocks and static pins that the SDC sets."""
    if not Path(path).is_file():
        fail(f"no SDC at {path}")
    script = SDC_STUBS + f"\nsource {{{path}}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"tclsh could not read {path}: {result.stderr.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines() if line]


def matching(patterns, name, direction):
    for pattern in patterns:
        if pattern in ("@inputs", "@outputs"):
            if pattern == f"@{direction}puts":
                return True
        elif fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")):
            return True
    return False


def port_timing(records, port, direction):
    """Board timing of one port in words and figures."""
    timing = {"clock": "", "input_min": "", "input_max": "", "output_min": "", "output_max": "", "load_pf": "", "note": ""}
    for record in records:
        kind = record[0]
        if kind in ("input", "output"):
            clock, side, value, patterns = record[1], record[2], record[3], record[4:]
            if not matching(patterns, port, direction):
                continue
            timing["clock"] = clock
            for bound in ("min", "max") if side == "both" else (side,):
                timing[f"{kind}_{bound}"] = f"{float(value):g}"
        elif kind == "load" and matching(record[2:], port, direction):
            timing["load_pf"] = f"{float(record[1]):g}"
        elif kind == "clock" and matching(record[3:], port, direction):
            timing["note"] = f"clock {record[1]}, {float(record[2]):g} ns"
        elif kind == "generated" and matching(record[2:], port, direction):
            timing["note"] = f"forwarded clock {record[1]}"
        elif kind == "static" and matching(record[2:], port, direction):
            timing["note"] = f"static, {record[1]} in mission mode"
        elif kind == "bounded" and matching(record[2:], port, direction):
            timing["note"] = f"asynchronous, {float(record[1]):g} ns on chip"
    # Clock and asynchronous pins carry a nominal delay only so that no port is left unconstrained
    if timing["note"].startswith(("forwarded", "asynchronous")):
        timing.update(clock="", input_min="", input_max="", output_min="", output_max="")
    return timing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        fail(f"no database at {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    die = block.getDieArea()
    records = read_sdc(args.sdc)
    if not records:
        fail(f"nothing read from {args.sdc}")

    # Bond pads by the pad that they sit on
    bonds = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "COVER" and inst.getName().startswith("IO_BOND_"):
            bonds[inst.getName()[len("IO_BOND_"):]] = inst.getBBox()

    pads = []
    misses = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        box = inst.getBBox()
        distances = {
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
        }
        side = min(distances, key=distances.get)
        along = (box.yMin() + box.yMax()) / 2 if side in ("west", "east") else (box.xMin() + box.xMax()) / 2
        pad_pin = inst.findITerm("pad")
        port = None
        if pad_pin is not None and pad_pin.getNet() is not None:
            port = next(iter(pad_pin.getNet().getBTerms()), None)
        if master.getType() == "PAD_POWER":
            supply = next(term.getNet().getName() for term in inst.getITerms()
                          if term.getNet() is not None and term.getMTerm().getSigType() in ("POWER", "GROUND")
                          and master.getName().lower().endswith(term.getMTerm().getName().lower()))
            net, direction = supply, "ground" if "ss" in supply.lower() else "power"
        elif port is None:
            misses.append(f"pad {inst.getName()} reaches no port")
            continue
        else:
            net, direction = port.getName(), DIRECTION.get(master.getType(), master.getType())
        bond = bonds.get(inst.getName())
        if bond is None:
            misses.append(f"pad {inst.getName()} has no bond pad")
            continue
        pads.append({
            "side": side,
            "along": along,
            "pad": inst.getName(),
            "net": net,
            "direction": direction,
            "cell": master.getName(),
            "bond_x": (bond.xMin() + bond.xMax()) / 2 / dbu,
            "bond_y": (bond.yMin() + bond.yMax()) / 2 / dbu,
        })

    # Order along each side: south to north on west and east, west to east on north and south
    rows = []
    ring = 0
    for side in RING:
        on_side = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
        if len(on_side) != PADS_PER_SIDE:
            misses.append(f"{len(on_side)} pads on the {side} side, not {PADS_PER_SIDE}")
        # Ring numbers run north to south on the west, east to west on the north
        walk = list(reversed(on_side)) if side in ("west", "north") else on_side
        for pad in walk:
            ring += 1
            pad["ring"] = ring
        for order, pad in enumerate(on_side, start=1):
            pad["order"] = order
        rows += on_side

    signals = [pad for pad in rows if pad["direction"] not in ("power", "ground")]
    if len(signals) != SIGNAL_PADS or len(rows) - len(signals) != SUPPLY_PADS:
        misses.append(f"{len(signals)} signal and {len(rows) - len(signals)} supply pads, not {SIGNAL_PADS} and {SUPPLY_PADS}")

    for pad in rows:
        timing = port_timing(records, pad["net"], pad["direction"]) if pad in signals else {}
        pad.update(timing)
        if pad not in signals or timing["note"].startswith(("clock", "static", "forwarded", "asynchronous")):
            continue
        if pad["direction"] == "in" and not (timing["input_min"] and timing["input_max"]):
            misses.append(f"input {pad['net']} has no input delay budget")
        if pad["direction"] == "out" and not (timing["output_max"] and timing["load_pf"]):
            misses.append(f"output {pad['net']} has no output delay budget or load")

    for text in misses:
        print(f"pad_list: MISS {text}")
    if misses:
        fail(f"{len(misses)} misses in {len(rows)} pads")

    fields = ["ring", "side", "order", "pad", "net", "direction", "cell", "bond_x", "bond_y", "clock",
              "input_min", "input_max", "output_min", "output_max", "load_pf", "note"]
    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/pad_list.py (make pad-list) from the chip database and {Path(args.sdc).as_posix()}\n")
        writer = csv.DictWriter(stream, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for pad in sorted(rows, key=lambda pad: pad["ring"]):
            writer.writerow(pad | {"bond_x": f"{pad['bond_x']:.1f}", "bond_y": f"{pad['bond_y']:.1f}"})
    write_rst(args, rows, die.dx() / dbu, die.dy() / dbu)
    print(f"pad_list: PASS {len(rows)} pads ({len(signals)} signal), every signal pad with its budget,"
          f" wrote {args.rst} and {args.csv}")


def write_rst(args, rows, width, height):
    header = ["ring", "side", "pad", "net", "dir", "cell", "bond pad x, y (um)", "clock",
              "in min/max (ns)", "out min/max (ns)", "load (pF)", "note"]
    table = []
    for pad in sorted(rows, key=lambda pad: pad["ring"]):
        inputs = f"{pad.get('input_min', '')} / {pad.get('input_max', '')}" if pad.get("input_max") else ""
        outputs = f"{pad.get('output_min', '')} / {pad.get('output_max', '')}" if pad.get("output_max") else ""
        table.append([
            str(pad["ring"]), f"{pad['side']} {pad['order']}", pad["pad"], f"``{pad['net']}``", pad["direction"],
            pad["cell"], f"{pad['bond_x']:.1f}, {pad['bond_y']:.1f}", pad.get("clock", ""), inputs, outputs,
            pad.get("load_pf", ""), pad.get("note", ""),
        ])
    widths = [max(len(row[k]) for row in table + [header]) for k in range(len(header))]
    rule = " ".join("=" * w for w in widths)

    def line(cells):
        return " ".join(cell.ljust(w) for cell, w in zip(cells, widths)).rstrip()

    sdc = Path(args.sdc).as_posix()
    text = [
        "Katun-SCH pad list",
        "==================",
        "",
        f".. Generated by scripts/pad_list.py (make pad-list) from the chip database and {sdc}.",
        "",
        f"The die is {width:.1f} x {height:.1f} um with the origin at its south-west corner. Every signal",
        "pad is an sg13g2 I/O cell on the IOVDD and IOVSS ring, and its bond pad (70 x 70 um) sits",
        "outboard of it. The ring number counts counter-clockwise from the north end of the west side,",
        "as QFN pins are usually numbered, and the side number counts south to north on the west and",
        "east sides and west to east on the north and south sides.",
        "",
        "Input budgets are the external delay from the named clock's rising edge at our pins, so",
        "the board must hold data stable outside the window from the minimum to the maximum. Output",
        "budgets are the receiver's setup (maximum) and hold (minus the minimum) at our pins against",
        "the named clock, and every output drives the load given. ``pa_data`` takes scan in and",
        "``gnt_data`` gives scan out while ``test_mode`` is high.",
        "",
        rule,
        line(header),
        rule,
    ]
    text += [line(row) for row in table]
    text += [rule, ""]
    Path(args.rst).write_text("\n".join(text))


if __name__ == "__main__":
    main()
