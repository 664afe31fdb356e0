#!/usr/bin/env python3
"""Table of the flow's wire estimate against sign-off's extraction.

Reads the two files that scripts/estimate_vs_extraction.tcl writes, one from
the extraction session and one from the estimate session, and writes an RST
table. Every line of both must parse and both must name the same nets.
"""
import argparse
import sys


def read(path):
    nets, figures = {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "net" and len(fields) == 6:
                    _, name, kind, wire, total, length = fields
                    nets[name] = (kind, float(wire), float(total), float(length))
                elif fields[0] == "worst_slack" and len(fields) == 2:
                    figures["worst"] = float(fields[1])
                elif fields[0] == "endpoint_slack" and len(fields) == 3:
                    figures["endpoint"] = (fields[1], float(fields[2]))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for key in ("worst", "endpoint"):
        if key not in figures:
            sys.exit(f"{path}: no {key} slack line")
    if not nets:
        sys.exit(f"{path}: no net")
    return nets, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("extraction")
    parser.add_argument("estimate")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    extracted, xfig = read(args.extraction)
    estimated, efig = read(args.estimate)
    if set(extracted) != set(estimated):
        sys.exit("the two files name different nets")
    if xfig["endpoint"][0] != efig["endpoint"][0]:
        sys.exit("the two files name different endpoints")

    rows = [("Net", "Kind", "Routed (um)", "Estimate wire (fF)", "Extracted wire (fF)", "Ratio")]
    for name, (kind, wire, total, length) in extracted.items():
        est_wire = estimated[name][1]
        ratio = f"{wire / est_wire:.2f}" if est_wire > 0 else "-"
        rows.append((f"``{name}``", kind, f"{length:.0f}", f"{est_wire * 1000:.1f}", f"{wire * 1000:.1f}", ratio))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    print(args.title)
    print("-" * len(args.title))
    print()
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()
    print(f"Worst setup slack (func, slow): estimate {efig['worst']:.3f} ns, extraction {xfig['worst']:.3f} ns.")
    print(f"At the extraction's worst endpoint ``{xfig['endpoint'][0]}``: "
          f"estimate {efig['endpoint'][1]:.3f} ns, extraction {xfig['endpoint'][1]:.3f} ns.")


if __name__ == "__main__":
    main()
