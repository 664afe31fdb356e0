#!/usr/bin/env python3
"""Judges the tables that the timing sessions wrote, one check per command."""

import argparse
import csv
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read_facts(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    facts = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        facts[key] = value
    if facts.get("complete") != "1":
        raise Missing(f"{path} is incomplete")
    return facts


def read_table(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Missing(f"{path} has no rows")
    return rows


def number(facts, key, path):
    try:
        return float(facts[key])
    except (KeyError, ValueError):
        raise Missing(f"{path} has no figure {key}")


def verdict(name, failures, figures):
    result = "FAIL" if failures else "PASS"
    print(f"{result} {name}: {figures}")
    for failure in failures:
        print(f"  {failure}")
    return 1 if failures else 0


# Flat setup and hold

def check_flat(args):
    failures = []
    worst = {"setup": None, "hold": None}
    print(f"{'mode':6} {'corner':16} {'setup WNS':>10} {'TNS':>10} {'ends':>6} "
          f"{'hold WNS':>10} {'TNS':>10} {'ends':>6} {'time':>6}   by views: setup, hold")
    for mode in args.modes:
        for corner in args.corners:
            path = Path(args.dir) / mode / corner / "flat.tsv"
            facts = read_facts(path)
            row = {}
            for check in ("setup", "hold"):
                row[check] = number(facts, f"{check}_wns_ns", path)
                row[check + "_tns"] = number(facts, f"{check}_tns_ns", path)
                row[check + "_ends"] = int(number(facts, f"{check}_failing", path))
                if worst[check] is None or row[check] < worst[check]:
                    worst[check] = row[check]
                if row[check] < 0:
                    failures.append(f"{mode} {corner}: {check} WNS {row[check]:.3f} ns "
                                    f"on {row[check + '_ends']} endpoints")
            unannotated = int(number(facts, "unannotated", path))
            if unannotated:
                failures.append(f"{mode} {corner}: {unannotated} loaded nets without parasitics "
                                f"({path.parent / 'unannotated.txt'})")
            unmatched = int(number(facts, "spef_unmatched", path))
            if unmatched:
                failures.append(f"{mode} {corner}: {unmatched} SPEF names not in the netlist "
                                f"({path.parent / 'sta.log'})")
            if args.block and number(facts, "block_registers", path) == 0:
                failures.append(f"{mode} {corner}: no register of {args.block} was linked")

            # The top with the matcher's timing views, for comparison only
            views = "not run"
            if args.views:
                other = Path(args.views) / mode / corner / "flat.tsv"
                try:
                    facts_views = read_facts(other)
                    views = (f"{number(facts_views, 'setup_wns_ns', other):.3f}, "
                             f"{number(facts_views, 'hold_wns_ns', other):.3f}")
                except Missing as error:
                    views = f"failed ({error})"
            print(f"{mode:6} {corner:16} {row['setup']:10.3f} {row['setup_tns']:10.3f} "
                  f"{row['setup_ends']:6d} {row['hold']:10.3f} {row['hold_tns']:10.3f} "
                  f"{row['hold_ends']:6d} {facts.get('seconds', '-'):>5}s   {views}")
    figures = f"setup WNS {worst['setup']:.3f} ns, hold WNS {worst['hold']:.3f} ns " \
              f"over {len(args.modes)} modes and {len(args.corners)} corners"
    return verdict("flat timing", failures, figures)


# Clock insertion and skew

def check_clock(args):
    failures = []
    summary = []
    pad = args.root
    block_figures = []
    for mode in args.modes:
        for corner in args.corners:
            folder = Path(args.dir) / mode / corner
            session = read_facts(folder / "session.tsv")
            clocks = {row["clock"]: row for row in read_table(folder / "clocks.tsv")}
            if pad not in clocks:
                raise Missing(f"{folder / 'clocks.tsv'} has no clock {pad}")

            # Clocks from the pad: the root and every clock generated from it
            counted = {pad}
            grown = True
            while grown:
                grown = False
                for name, row in clocks.items():
                    if name not in counted and row["master"] in counted:
                        counted.add(name)
                        grown = True

            # Every sink reached from the pad is held to one window, the
            # divided clocks' registers too. Each clock is listed as well.
            rows = read_table(folder / "sinks.tsv")
            root = read_table(folder / "root.tsv")[0]
            offset = float(root["latency_ns"])
            groups = {}
            kinds = {}
            unclocked = []
            other = 0
            for row in rows:
                if row["clock"] == "-":
                    unclocked.append(row["pin"])
                elif row["clock"] in counted:
                    latency = float(row["latency_ns"]) - offset
                    groups.setdefault(row["clock"], []).append((latency, row["pin"]))
                    if row["cell"].startswith("RM_IHPSG13"):
                        kind = "SRAM clock pins"
                    elif args.block and row["pin"].startswith(args.block + "/"):
                        kind = "matcher registers"
                    else:
                        kind = "top registers"
                    kinds.setdefault((row["clock"], kind), []).append(latency)
                else:
                    other += 1
            if unclocked:
                failures.append(f"{mode} {corner}: {len(unclocked)} sinks without a clock, "
                                f"first {unclocked[0]}")
            if pad not in groups:
                raise Missing(f"{folder / 'sinks.tsv'} has no sink of {pad}")
            if args.block:
                inside = [pin for _, pin in groups[pad] if pin.startswith(args.block + "/")]
                if not inside:
                    failures.append(f"{mode} {corner}: no sink inside {args.block}")

            print(f"{mode} {corner}: {sum(len(g) for g in groups.values())} sinks from the {pad} pin, "
                  f"{other} on other clocks not counted, board driver {offset:.3f} ns to "
                  f"{root['pin']} taken off, {session.get('seconds', '-')} s")
            for clock in sorted(groups, key=lambda name: (name != pad, name)):
                sinks = sorted(groups[clock])
                print(f"  {clock:8} {len(sinks):6d} sinks  max {sinks[-1][0]:.3f}  min {sinks[0][0]:.3f}  "
                      f"skew {sinks[-1][0] - sinks[0][0]:.3f} ns")
                for (group, kind), latencies in sorted(kinds.items()):
                    if group == clock:
                        print(f"    {kind:18} {len(latencies):6d}  max {max(latencies):.3f}  "
                              f"min {min(latencies):.3f}")
            every = sorted(sink for sinks in groups.values() for sink in sinks)
            latest, earliest = every[-1], every[0]
            skew = latest[0] - earliest[0]
            print(f"  all      {len(every):6d} sinks  max {latest[0]:.3f}  min {earliest[0]:.3f}  "
                  f"skew {skew:.3f} ns")
            for latency, pin in reversed(every[-args.worst:]):
                print(f"    late  {latency:.3f}  {pin}")
            for latency, pin in every[:args.worst]:
                print(f"    early {latency:.3f}  {pin}")
            if latest[0] > args.max_insertion:
                over = sum(1 for latency, _ in every if latency > args.max_insertion)
                failures.append(f"{mode} {corner}: insertion {latest[0]:.3f} ns over "
                                f"{args.max_insertion} ns at {over} sinks, worst {latest[1]}")
            if skew > args.max_skew:
                failures.append(f"{mode} {corner}: skew {skew:.3f} ns over {args.max_skew} ns "
                                f"({latest[1]} against {earliest[1]})")
            summary.append(f"{mode} {corner} {latest[0]:.3f}/{skew:.3f}")

            # The matcher's own insertion, from its first cell to its latest
            # register, against the figure that the tree was balanced on
            if args.block:
                entry = read_table(folder / "block.tsv")[0]
                pin_arrival = float(entry["latency_ns"]) - offset
                inside = [latency for latency, pin in groups[pad] if pin.startswith(args.block + "/")]
                insertion = max(inside) - pin_arrival
                print(f"  {args.block}: pin {pin_arrival:.3f}, registers {min(inside):.3f} to "
                      f"{max(inside):.3f}, insertion {insertion:.3f} ns")
                if mode == args.modes[0] and corner == args.block_corner:
                    block_figures.append(insertion)
                    if args.block_insertion is None:
                        failures.append(f"{mode} {corner}: no configured insertion of {args.block}")
                    elif abs(insertion - args.block_insertion) > args.block_tolerance:
                        failures.append(f"{mode} {corner}: {args.block} insertion {insertion:.3f} ns in "
                                        f"flat timing, the tree was balanced on {args.block_insertion:.3f} ns "
                                        f"(tolerance {args.block_tolerance:.3f})")

            ports = folder / "ports.tsv"
            if ports.is_file():
                with ports.open() as handle:
                    for row in csv.DictReader(handle, delimiter="\t"):
                        latency = float(row["latency_ns"]) - offset
                        print(f"  port {row['port']} ({row['clock']}) {latency:.3f} ns, not a sink")
    if args.block and args.block_corner in args.corners and not block_figures:
        failures.append(f"no flat insertion of {args.block} at {args.block_corner}")
    figures = f"insertion/skew in ns from the {pad} pin: " + ", ".join(summary)
    return verdict("clock insertion", failures, figures)


# Hold-buffer area

def check_hold(args):
    rows = read_table(Path(args.dir) / "areas.tsv")
    levels = sorted({row["level"] for row in rows})
    for level in args.levels:
        if level not in levels:
            raise Missing(f"no level {level} in {args.dir}/areas.tsv")
    area = {}
    cells = {}
    for row in rows:
        area[row["kind"]] = area.get(row["kind"], 0.0) + float(row["area_um2"])
        cells[row["kind"]] = cells.get(row["kind"], 0) + int(row["cells"])
    hold = area.get("hold", 0.0)
    standard = hold + area.get("logic", 0.0)
    physical = sum(area.get(kind, 0.0) for kind in ("fill", "tap", "decap"))
    if standard <= 0:
        raise Missing("no standard-cell area")
    share = 100 * hold / standard
    print(f"levels {', '.join(levels)}: {cells.get('hold', 0)} hold buffers, {hold:.0f} um2, "
          f"against {standard:.0f} um2 of standard cells without fill, tap and decap "
          f"({100 * hold / (standard + physical):.2f}% with them)")
    failures = []
    if share >= args.max_percent:
        failures.append(f"hold buffers take {share:.2f}% of standard-cell area, "
                        f"limit under {args.max_percent}%")
    return verdict("hold buffers", failures, f"{share:.2f}% of standard-cell area")


# Clock-path slew

def clock_slew_limits(files, root):
    limits = []
    seen = set()
    pending = [Path(name) for name in files]
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise Missing(f"{path} is missing")
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] in ("source", "read_sdc") and not words[1].startswith("/"):
                pending.append(Path(root) / words[1])
            if words[:1] == ["set_max_transition"] and "-clock_path" in words:
                values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", word)]
                if not values:
                    raise Missing(f"{path}: no value in '{line.strip()}'")
                limits.append(float(values[0]))
    return limits


def check_slew(args):
    if args.find:
        limits = clock_slew_limits(args.find, args.root)
        if limits:
            print(min(limits))
            return 0
        print(f"N/A clock-path slew: no set_max_transition -clock_path in {' '.join(args.find)} "
              f"or the files they source, so there is no limit to measure", file=sys.stderr)
        return 3
    failures = []
    worst = None
    for mode in args.modes:
        for corner in args.corners:
            path = Path(args.dir) / mode / corner / "slew.tsv"
            facts = read_facts(path)
            limited = int(number(facts, "limited_pins", path))
            over = int(number(facts, "over", path))
            slack = number(facts, "worst_slack_ns", path)
            if limited == 0:
                failures.append(f"{mode} {corner}: no pin of a clock network was found")
            if over:
                failures.append(f"{mode} {corner}: {over} clock pins over the limit, "
                                f"worst by {-slack:.3f} ns ({path.parent / 'over.tsv'})")
            print(f"{mode:6} {corner:16} {limited:7d} clock pins  worst slack {slack:.3f} ns  over {over}")
            worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise Missing("no mode or corner given")
    return verdict("clock-path slew", failures, f"worst slack {worst:.3f} ns at {args.limit} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    flat = commands.add_parser("flat")
    flat.add_argument("--dir", required=True)
    flat.add_argument("--modes", nargs="+", required=True)
    flat.add_argument("--corners", nargs="+", required=True)
    flat.add_argument("--block", default="")
    flat.add_argument("--views", default="")

    clock = commands.add_parser("clock")
    clock.add_argument("--dir", required=True)
    clock.add_argument("--modes", nargs="+", required=True)
    clock.add_argument("--corners", nargs="+", required=True)
    clock.add_argument("--root", default="clk")
    clock.add_argument("--block", default="")
    clock.add_argument("--max-insertion", type=float, required=True)
    clock.add_argument("--max-skew", type=float, required=True)
    clock.add_argument("--worst", type=int, default=3)
    clock.add_argument("--block-insertion", type=lambda text: float(text) if text else None, default=None)
    clock.add_argument("--block-corner", default="slow_1p08V_125C")
    clock.add_argument("--block-tolerance", type=float, default=0.02)

    hold = commands.add_parser("hold")
    hold.add_argument("--dir", required=True)
    hold.add_argument("--levels", nargs="+", required=True)
    hold.add_argument("--max-percent", type=float, required=True)

    slew = commands.add_parser("slew")
    slew.add_argument("--find", nargs="+")
    slew.add_argument("--root", default=".")
    slew.add_argument("--dir")
    slew.add_argument("--modes", nargs="+", default=[])
    slew.add_argument("--corners", nargs="+", default=[])
    slew.add_argument("--limit", default="")

    args = parser.parse_args()
    check = {"flat": check_flat, "clock": check_clock, "hold": check_hold, "slew": check_slew}
    try:
        return check[args.command](args)
    except (Missing, ValueError, KeyError) as error:
        print(f"FAIL {args.command}: cannot judge, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
