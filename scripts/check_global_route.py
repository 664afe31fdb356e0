#!/usr/bin/env python3
"""Global route gate: the chip's detailed routing starts only without overflow.

Reads the log of the chip's global route stage (ORFS 5_1_grt.log). The full
global route prints one final congestion table; every later incremental route
of the stage (the repairs) warns with GRT-0115 when it leaves congestion. The
check fails when the table's total overflow is not zero, when any GRT-0115
warning is present, or when the table is missing or cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

TABLE = "[INFO GRT-0096] Final congestion report:"
ROW = re.compile(r"^(Metal\w+|TopMetal\w+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
CONGESTION_WARNING = "[WARNING GRT-0115]"


def read_table(lines, start):
    """Rows of the table that begins after line `start`, up to its Total row."""
    rows = {}
    for line in lines[start + 1:start + 20]:
        text = line.strip()
        if not text or text.startswith("Layer") or set(text) == {"-"}:
            continue
        match = ROW.match(text)
        if not match:
            raise ValueError(f"unparsed line in the congestion table: {text!r}")
        rows[match.group(1)] = int(match.group(7))
        if match.group(1) == "Total":
            return rows
    raise ValueError("congestion table without a Total row")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="global route log (5_1_grt.log)")
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        print(f"GLOBAL ROUTE ERROR: no log {path}")
        return 2
    lines = path.read_text(errors="replace").splitlines()

    starts = [index for index, line in enumerate(lines) if line.strip() == TABLE]
    if not starts:
        print(f"GLOBAL ROUTE ERROR: no final congestion report in {path}")
        return 2
    try:
        tables = [read_table(lines, start) for start in starts]
    except ValueError as error:
        print(f"GLOBAL ROUTE ERROR: {error}")
        return 2
    warnings = sum(1 for line in lines if line.startswith(CONGESTION_WARNING))

    first = tables[0]
    layers = ", ".join(f"{layer} {count}" for layer, count in first.items() if layer != "Total" and count)
    print(f"global route: {first['Total']} overflows after the full route" + (f" ({layers})" if layers else ""))
    print(f"global route: {warnings} incremental routes or tables left congestion (GRT-0115)")
    if len(tables) > 1:
        print(f"global route: {len(tables)} full routes in the log, the last with {tables[-1]['Total']} overflows")
    failed = any(table["Total"] for table in tables) or warnings
    print("GLOBAL ROUTE FAIL: overflow left for detailed routing" if failed else "GLOBAL ROUTE PASS: no overflow")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
