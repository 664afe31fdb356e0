"""Pad list with board timing, from the chip database, the functional SDC and the timer's figures, run by openroad -python."""

import argparse
import csv
import fnmatch
import subprocess
import sys
import textwrap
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


def read_timing(entries):
    """Clock periods, slack at each pin and the forwarded clocks' edges, by corner role."""
    corners = {}
    for entry in entries:
        role, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"no pad timing at {path}")
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
        if ["complete", "1"] not in rows:
            fail(f"the timing session behind {path} did not finish")
        found = {"name": "", "periods": {}, "slack": {}, "forwarded": {}}
        for row in rows:
            if row[0] == "corner":
                found["name"] = row[1]
            elif row[0] == "clock":
                found["periods"][row[1]] = float(row[2])
            elif row[0] == "port":
                setup, hold = (float(value) if value else None for value in row[4:6])
                found["slack"][(row[1], row[3])] = (setup, hold)
            elif row[0] == "forwarded":
                found["forwarded"][row[1]] = [float(value) for value in row[2:6]]
        corners[role] = found
    return corners


def windows(pad, corners, misses):
    """Setup and hold at our pins for an input, clock-to-output for an output, and the margins, at each corner."""
    clock = pad.get("clock")
    figures = {}
    for role, corner in corners.items():
        setup, hold = corner["slack"].get((pad["net"], clock), (None, None))
        if setup is None or hold is None:
            misses.append(f"{pad['net']} has no setup and hold timed against {clock} at the {role} corner")
            continue
        period = corner["periods"][clock]
        if pad["direction"] == "in":
            figures[f"setup_{role}"] = period - float(pad["input_max"]) - setup
            figures[f"hold_{role}"] = float(pad["input_min"]) - hold
        else:
            figures[f"tco_max_{role}"] = period - float(pad["output_max"]) - setup
            figures[f"tco_min_{role}"] = hold - float(pad["output_min"] or 0)
        figures[f"setup_margin_{role}"] = setup
        figures[f"hold_margin_{role}"] = hold
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--timing", nargs="*", default=[], help="ROLE=TSV from scripts/pad_timing.tcl, slow and fast")
    parser.add_argument("--run", help="the run that made the database and the timing")
    parser.add_argument("--link", nargs="*", default=["gnt_clk:pa_clk", "gnt_clk:pb_clk"],
                        help="SENDER:RECEIVER clocks of the links between copies on the card")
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
    corners = read_timing(args.timing)
    if corners and not args.run:
        fail("the timing needs the name of its run (--run)")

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
        supplies = {term.getMTerm().getName().lower(): term.getNet().getName() for term in inst.getITerms()
                    if term.getNet() is not None and term.getMTerm().getSigType() in ("POWER", "GROUND")}
        if master.getType() == "PAD_POWER":
            supply = next(net for pin, net in supplies.items() if master.getName().lower().endswith(pin))
            net, direction = supply, "ground" if "ss" in supply.lower() else "power"
            ring = "I/O" if supply.lower().startswith("io") else "core"
        elif port is None:
            misses.append(f"pad {inst.getName()} reaches no port")
            continue
        else:
            net, direction = port.getName(), DIRECTION.get(master.getType(), master.getType())
            ring = f"{supplies.get('iovdd', '?')}/{supplies.get('iovss', '?')}"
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
            "supply": ring,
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
        if corners and timing["clock"]:
            pad.update(windows(pad, corners, misses))
    forwarded = [pad["net"] for pad in signals if pad["note"].startswith("forwarded")]
    for role, corner in corners.items():
        for clock in forwarded:
            if clock not in corner["forwarded"]:
                misses.append(f"forwarded clock {clock} has no edges at the {role} corner")

    for text in misses:
        print(f"pad_list: MISS {text}")
    if misses:
        fail(f"{len(misses)} misses in {len(rows)} pads")

    fields = ["ring", "side", "order", "pad", "net", "direction", "cell", "supply", "bond_x", "bond_y", "clock",
              "input_min", "input_max", "output_min", "output_max", "load_pf", "note"]
    for role in corners:
        fields += [f"{name}_{role}" for name in ("setup", "hold", "tco_min", "tco_max", "setup_margin", "hold_margin")]
    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/pad_list.py from {source_words(args, corners)}\n")
        writer = csv.DictWriter(stream, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for pad in sorted(rows, key=lambda pad: pad["ring"]):
            values = {key: (f"{value:.3f}" if isinstance(value, float) else value) for key, value in pad.items()}
            writer.writerow(values | {"bond_x": f"{pad['bond_x']:.1f}", "bond_y": f"{pad['bond_y']:.1f}"})
    write_rst(args, rows, corners, die.dx() / dbu, die.dy() / dbu)
    timed = f", timing of {args.run} at {', '.join(corner['name'] for corner in corners.values())}" if corners else ""
    print(f"pad_list: PASS {len(rows)} pads ({len(signals)} signal), every signal pad with its budget{timed},"
          f" wrote {args.rst} and {args.csv}")


def source_words(args, corners):
    words = f"the chip database and {Path(args.sdc).as_posix()}"
    if corners:
        words = f"{args.run}, its final chip database, {Path(args.sdc).as_posix()} and sign-off's extraction"
    return words


def paragraph(text):
    return textwrap.wrap(text, 92) + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def table(header, body):
    """An RST simple table."""
    widths = [max(len(row[k]) for row in body + [header]) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


def figure(value):
    return "" if value is None else f"{value:.2f}"


def write_rst(args, rows, corners, width, height):
    signals = [pad for pad in rows if pad["direction"] not in ("power", "ground")]
    pad_rows = []
    for pad in sorted(rows, key=lambda pad: pad["ring"]):
        budget = ""
        if pad.get("input_max"):
            budget = f"in {pad['input_min']} / {pad['input_max']}"
        elif pad.get("output_max"):
            budget = f"out {pad.get('output_min') or '0'} / {pad['output_max']}"
        pad_rows.append([
            str(pad["ring"]), f"{pad['side']} {pad['order']}", pad["pad"], f"``{pad['net']}``", pad["direction"],
            pad["cell"], pad["supply"], f"{pad['bond_x']:.1f}, {pad['bond_y']:.1f}", pad.get("clock", ""), budget,
            pad.get("load_pf", ""), pad.get("note", ""),
        ])

    text = heading("Katun-SCH pad list", "=")
    text += [f".. Generated by scripts/pad_list.py (make handoff-pad-list) from {source_words(args, corners)}.", ""]
    text += paragraph(
        f"The die is {width:.1f} x {height:.1f} um with the origin at its south-west corner. It holds {len(rows)} pads,"
        f" {len(signals)} for signals and {len(rows) - len(signals)} for supplies, and every bond pad (70 x 70 um) sits"
        " outboard of its pad cell. The ring number counts counter-clockwise from the north end of the west side,"
        " as QFN pins are usually numbered, and the side number counts south to north on the west and east sides"
        " and west to east on the north and south sides.")
    text += paragraph(
        "Every pad cell sits on both supply rings of the pad ring, the core ring (VDD, VSS) and the I/O ring"
        " (IOVDD, IOVSS). The supply column names the ring that a supply pad feeds, and for a signal pad the I/O"
        " supply at which its pin switches.")
    text += paragraph(
        "A budget is the SDC's external delay in ns against the named clock's rising edge at our pins. For an"
        " input it gives the earliest and latest time after that edge at which the board changes the data. For"
        " an output it gives the receiver's hold (minimum) and setup (maximum) as output delays.")
    text += heading("Pads", "-")
    text += table(["ring", "side", "pad", "net", "dir", "cell", "supply", "bond pad x, y (um)", "clock",
                   "budget (ns)", "load (pF)", "note"], pad_rows)
    if corners:
        text += board_timing(args, rows, corners)
    text += test_mode()
    Path(args.rst).write_text("\n".join(text))


def board_timing(args, rows, corners):
    roles = list(corners)
    names = " and ".join(f"the {role} corner ({corners[role]['name']})" for role in roles)
    text = heading("Board timing", "-")
    text += paragraph(
        f"The figures below come from {args.run}. The final chip netlist with sign-off's extraction is timed at"
        f" {names} with {Path(args.sdc).as_posix()}, its 5% derates and its clock uncertainty (0.22 ns for setup,"
        " 0.05 ns for hold). The timer gives each pin's worst setup and hold slack against the clock of its"
        " budget, and we turn them into windows at our pins.")
    text += paragraph(
        "For an input, setup is how long before the capturing clock edge at the clock pin the data must be"
        " stable (the period less the maximum budget and the setup slack), and hold is how long after that edge"
        " it must stay (the minimum budget less the hold slack). For an output, the clock-to-output time runs"
        " from the clock edge at the clock pin to the data pin at the load given. Its maximum is the period less"
        " the maximum budget and the setup slack, and its minimum is the hold slack less the minimum budget. The"
        " uncertainty is inside these figures, so they are a little wider than the silicon's. A negative margin"
        " is a miss.")

    text += heading("Inputs", "~")
    header = ["pin", "clock", "budget (ns)"]
    header += [f"setup {role}" for role in roles] + [f"hold {role}" for role in roles]
    header += [f"margin {role}" for role in roles]
    body = []
    for pad in sorted(rows, key=lambda pad: pad["ring"]):
        if pad["direction"] != "in" or not pad.get("clock") or f"setup_{roles[0]}" not in pad:
            continue
        row = [f"``{pad['net']}``", pad["clock"], f"{pad['input_min']} / {pad['input_max']}"]
        row += [figure(pad.get(f"setup_{role}")) for role in roles] + [figure(pad.get(f"hold_{role}")) for role in roles]
        row += [f"{figure(pad.get(f'setup_margin_{role}'))} / {figure(pad.get(f'hold_margin_{role}'))}" for role in roles]
        body.append(row)
    text += table(header, body)
    text += paragraph(
        "Setup and hold are in ns before and after the capturing edge at the clock pin, and each margin gives the"
        " setup slack and then the hold slack.")

    text += heading("Outputs", "~")
    header = ["pin", "clock", "budget (ns)", "load (pF)"]
    header += [f"clock to output {role}" for role in roles] + [f"margin {role}" for role in roles]
    body = []
    for pad in sorted(rows, key=lambda pad: pad["ring"]):
        if pad["direction"] != "out" or not pad.get("clock") or f"tco_max_{roles[0]}" not in pad:
            continue
        row = [f"``{pad['net']}``", pad["clock"], f"{pad.get('output_min') or '0'} / {pad['output_max']}", pad["load_pf"]]
        row += [f"{figure(pad.get(f'tco_min_{role}'))} to {figure(pad.get(f'tco_max_{role}'))}" for role in roles]
        row += [f"{figure(pad.get(f'setup_margin_{role}'))} / {figure(pad.get(f'hold_margin_{role}'))}" for role in roles]
        body.append(row)
    text += table(header, body)

    text += heading("Forwarded clocks", "~")
    text += paragraph(
        "Each transmit bus carries its own clock, ``clk`` gated open on every second cycle, so that it runs at"
        " ``clk``/2 and is high for one ``clk`` phase. The rise is the delay"
        " from the rising edge at the ``clk`` pin to the rising edge at the clock pin, and the duty cycle is the"
        " high time over the period. The skew is the clock-to-output range of the bus's data and frame pins"
        " against its clock pin, which is what the receiver sees before the board adds its own.")
    header = ["clock pin", "period (ns)"] + [f"rise {role}" for role in roles] + [f"duty {role}" for role in roles]
    header += [f"skew {role}" for role in roles]
    body = []
    for pad in sorted(rows, key=lambda pad: pad["ring"]):
        if not pad.get("note", "").startswith("forwarded"):
            continue
        clock = pad["net"]
        period = corners[roles[0]]["periods"][clock]
        row = [f"``{clock}``", f"{period:.4f}"]
        row += [figure(corners[role]["forwarded"][clock][0]) for role in roles]
        for role in roles:
            rise_late, _, fall_late, _ = corners[role]["forwarded"][clock]
            row.append(f"{100 * (fall_late - rise_late) / period:.1f}%")
        for role in roles:
            bus = [pad for pad in rows if pad.get("clock") == clock and f"tco_max_{role}" in pad]
            low = min(pad[f"tco_min_{role}"] for pad in bus)
            high = max(pad[f"tco_max_{role}"] for pad in bus)
            row.append(f"{low:.2f} to {high:.2f}")
        body.append(row)
    text += table(header, body)

    text += heading("Links on the card", "~")
    body = []
    skews = set()
    beyond = []
    for link in args.link:
        sender, receiver = link.split(":")
        sent = [pad for pad in rows if pad.get("clock") == sender and pad["direction"] == "out"]
        taken = [pad for pad in rows if pad.get("clock") == receiver and pad["direction"] == "in"]
        # The board's clock-to-data skew is what the two budgets leave between them
        skew = -float(sent[0]["output_min"]) - float(taken[0]["input_min"])
        skews.add(round(skew, 3))
        for role in roles:
            period = corners[role]["periods"][receiver]
            latest = max(pad[f"tco_max_{role}"] for pad in sent) + skew
            earliest = min(pad[f"tco_min_{role}"] for pad in sent) - skew
            setup = max(pad[f"setup_{role}"] for pad in taken)
            hold = max(pad[f"hold_{role}"] for pad in taken)
            budget = float(taken[0]["input_max"])
            if latest > budget and not beyond:
                beyond = paragraph(
                    f"Note that at the {role} corner the data window of ``{sender}`` ends at {latest:.2f} ns, later"
                    f" than the {budget:g} ns maximum input delay that the peer pins are timed for. The link closes"
                    " on the receiving pins' own setup window, as the margins show, and not on the two budgets of"
                    " the specification.")
            body.append([f"``{sender}`` to ``{receiver}``", role, f"{earliest:.2f} to {latest:.2f}",
                         f"{setup:.2f} / {hold:.2f}", f"{period - latest - setup:.2f} / {earliest - hold:.2f}"])
    skew_words = " and ".join(f"{value:g} ns" for value in sorted(skews))
    text += paragraph(
        "Each grant bus drives one peer input of each of the two other copies. The grant pins' hold budget and the"
        f" peer pins' minimum input delay leave the board a clock-to-data skew of {skew_words}, and with that skew"
        " we put one copy's clock-to-output window against another's input window, both copies at the same"
        " corner. The data window is the time after the clock edge at the receiving pins in which the data"
        " changes, and the margins are setup and hold.")
    text += table(["link", "corner", "data window (ns)", "receiver needs (ns)", "margin (ns)"], body)
    text += beyond

    text += heading("Board rules", "~")
    text += paragraph(
        "On every forwarded bus (request, peer A, peer B, grant and configuration) the clock trace and the data"
        " and frame traces of one bus are matched, so that clock and data arrive at the receiving pins within"
        f" {skew_words} of each other. The aggregator and the backplane must change the request bus's data within"
        " its budget after ``req_clk`` at our pins, and the configuration bus's receivers must need no more than"
        " its budget. Every output is timed at its load, and a heavier load slows the output pads and moves the"
        " clock-to-output figures above.")
    return text


def test_mode():
    text = heading("Test mode", "-")
    text += paragraph(
        "With ``test_mode`` high every clock of the chip comes from ``clk``, and with ``scan_en`` high as well the"
        " six scan chains shift, at up to 20 MHz. These pins then change role:")
    text += table(["pin", "in test mode"], [
        ["``pa_data[5:0]``", "scan in, one chain each"],
        ["``gnt_data[5:0]``", "scan out, one chain each"],
        ["``gnt_clk``, ``cfg_clk``", "``clk`` itself, not ``clk``/2"],
        ["``req_clk``, ``pa_clk``, ``pb_clk``, ``spi_sck``", "plain inputs, held low by the tester"],
        ["``spi_csn``", "held low, since high resets the SPI shifter's flops on a chain"],
        ["``rst_n``", "resets every domain directly, without the synchronizers"],
        ["``test_mode``, ``scan_en``", "high from the tester, tied low on the card"],
    ])
    text += paragraph(
        "In shift the tester drives the scan inputs 25 ns after the rising edge at the ``clk`` pin, to"
        " within 2 ns, and strobes the scan outputs 20 ns after that edge and the pins behind the pin"
        " latches 20 ns after the falling edge. The scan procedure is in the integration notes.")
    return text


if __name__ == "__main__":
    main()
