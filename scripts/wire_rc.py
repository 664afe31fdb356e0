#!/usr/bin/env python3
"""Wire RC of the flow's estimates against the extraction, net by net."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance (fF) and total resistance (ohm) of every net."""
    names = {}
    nets = {}
    cap_unit = res_unit = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2]]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2]]
            elif key.startswith("*") and key[1:].isdigit() and len(words) == 2 and net is None:
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = [float(words[2]) * cap_unit, 0.0]
                nets[name] = net
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = section = None
            elif section == "*RES" and len(words) >= 4:
                net[1] += float(words[3]) * res_unit
    return nets


def read_lengths(path, tool):
    lengths = {}
    with open(path) as table:
        for row in csv.reader(table, delimiter=" "):
            if not row or row[0] != f"{tool}:":
                continue
            name = row[1].replace("\\", "")
            lengths[name] = {
                "total": float(row[2]),
                "vias": int(row[4]),
                **{layer: float(row[6 + index]) for index, layer in enumerate(LAYERS)},
            }
    return lengths


def ratios(extracted, estimate, names, lengths, shortest):
    picked = [name for name in names if name in estimate and lengths.get(name, {}).get("total", 0) >= shortest]
    if not picked:
        return None
    cap = [extracted[name][0] / estimate[name][0] for name in picked if estimate[name][0] > 0]
    res = [extracted[name][1] / estimate[name][1] for name in picked if estimate[name][1] > 0]
    cap_sum = sum(extracted[name][0] for name in picked) / sum(estimate[name][0] for name in picked)
    res_sum = sum(extracted[name][1] for name in picked) / sum(estimate[name][1] for name in picked)
    return len(picked), cap_sum, statistics.median(cap), res_sum, statistics.median(res)


def fit(extracted, names, lengths, via_ohms):
    """Per-layer fF/um and ohm/um, least squares over the nets' lengths."""
    picked = [name for name in names if name in lengths]
    matrix = numpy.array([[lengths[name][layer] for layer in LAYERS] for name in picked])
    cap = numpy.array([extracted[name][0] for name in picked])
    res = numpy.array([extracted[name][1] - via_ohms * lengths[name]["vias"] for name in picked])
    cap_fit = numpy.linalg.lstsq(matrix, cap, rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix, res, rcond=None)[0]
    return dict(zip(LAYERS, cap_fit)), dict(zip(LAYERS, res_fit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", required=True, help="sign-off's SPEF of the corner")
    parser.add_argument("--estimate", action="append", required=True, help="LABEL=SPEF of estimate_parasitics")
    parser.add_argument("--lengths", required=True, help="report_wire_length -verbose of the same database")
    parser.add_argument("--clock-nets", required=True, help="clock net names, one a line")
    parser.add_argument("--shortest", type=float, default=100.0, help="nets shorter than this (um) are left out")
    parser.add_argument("--via-ohms", type=float, default=20.0)
    parser.add_argument("--longest", type=int, default=0, help="list this many of the longest nets, net by net")
    args = parser.parse_args()

    extracted = read_spef(args.extracted)
    routed = read_lengths(args.lengths, "drt")
    global_routes = read_lengths(args.lengths, "grt")
    clocks = {line.strip().replace("\\", "") for line in open(args.clock_nets) if line.strip()}
    groups = {
        "signal": [name for name in extracted if name not in clocks],
        "clock": [name for name in extracted if name in clocks],
    }
    if not groups["clock"]:
        sys.exit("wire_rc.py: no clock net of the list is in the extraction")

    print(f"nets of at least {args.shortest:g} um routed, extracted over estimated")
    print(f"{'estimate':14} {'nets':>8} {'nets':>6} {'C sum':>7} {'C med':>7} {'R sum':>7} {'R med':>7}")
    for spec in args.estimate:
        label, path = spec.split("=", 1)
        estimate = read_spef(path)
        for group, names in groups.items():
            result = ratios(extracted, estimate, names, routed, args.shortest)
            if result is None:
                continue
            count, cap_sum, cap_median, res_sum, res_median = result
            print(f"{label:14} {group:>8} {count:6d} {cap_sum:7.3f} {cap_median:7.3f} {res_sum:7.3f} {res_median:7.3f}")

    if args.longest:
        estimates = [(spec.split("=", 1)[0], read_spef(spec.split("=", 1)[1])) for spec in args.estimate]
        longest = sorted((name for name in extracted if name in routed), key=lambda name: -routed[name]["total"])
        print(f"\n{args.longest} longest nets: length (um), extracted C (fF) and R (ohm), then each estimate's")
        for name in longest[: args.longest]:
            cells = "  ".join(
                f"{label} {estimate[name][0]:7.1f} {estimate[name][1]:7.0f}" if name in estimate else f"{label} missing"
                for label, estimate in estimates
            )
            print(f"{name:48} {routed[name]['total']:7.0f} {extracted[name][0]:7.1f} {extracted[name][1]:7.0f}  {cells}")

    print(f"\nper layer fF/um and ohm/um, nets of at least {args.shortest:g} um")
    for source, lengths in (("wires", routed), ("global", global_routes)):
        for group, names in groups.items():
            long_names = [name for name in names if routed.get(name, {}).get("total", 0) >= args.shortest]
            cap_fit, res_fit = fit(extracted, long_names, lengths, args.via_ohms)
            cells = "  ".join(f"{layer} {cap_fit[layer]:.4f} {res_fit[layer]:.3f}" for layer in LAYERS)
            print(f"{source:7} {group:7} {cells}")


if __name__ == "__main__":
    main()
