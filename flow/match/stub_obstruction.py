#!/usr/bin/env python3
"""Cut the matcher abstract's TopMetal2 obstruction back around its supply stubs."""

import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal2"
# The kit's least TopMetal2 spacing (TM2.b), so that a chip strap which ends
# on a stub keeps clear of the obstruction beside it
GAP = 2.0

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def layer_rects(lines, layer):
    """Rectangles under LAYER statements of the given layer, with their line numbers."""
    found = []
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] in (["PORT"], ["END"], ["OBS"]):
            current = None
        match = RECT.search(line)
        if match and current == layer:
            found.append((number, tuple(float(value) for value in match.groups())))
    return found


def subtract(outline, holes):
    """The outline minus the holes, as rectangles in x slabs, equal neighbours merged."""
    x0, y0, x1, y1 = outline
    edges = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2]) if x0 < x < x1})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((max(h[1], y0), min(h[3], y1)) for h in holes if h[0] < right and left < h[2])
        intervals = []
        bottom = y0
        for low, high in cuts:
            if low > bottom:
                intervals.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            intervals.append((bottom, y1))
        if slabs and slabs[-1][2] == intervals and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, intervals])
    return [(left, low, right, high) for left, right, intervals in slabs for low, high in intervals]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    args = parser.parse_args()

    path = Path(args.lef)
    lines = path.read_text().splitlines()
    start = next((n for n, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"stub_obstruction: no OBS in {path}")
    end = next(n for n in range(start, len(lines)) if lines[n].strip() == "END")

    stubs = [rect for number, rect in layer_rects(lines[:start], LAYER)]
    blocked = layer_rects(lines[start:end], LAYER)
    if not stubs or not blocked:
        sys.exit(f"stub_obstruction: {len(stubs)} {LAYER} pins and {len(blocked)} {LAYER} obstructions in {path}")

    outline = (
        min(rect[0] for _, rect in blocked),
        min(rect[1] for _, rect in blocked),
        max(rect[2] for _, rect in blocked),
        max(rect[3] for _, rect in blocked),
    )
    holes = [(x0 - GAP, y0 - GAP, x1 + GAP, y1 + GAP) for x0, y0, x1, y1 in stubs]
    pieces = subtract(outline, holes)

    # The layer's statement and its rectangles are replaced in place
    first = start + min(number for number, _ in blocked) - 1
    last = start + max(number for number, _ in blocked)
    if lines[first].split()[:2] != ["LAYER", LAYER]:
        sys.exit(f"stub_obstruction: unexpected obstruction layout at line {first + 1} of {path}")
    indent = lines[first + 1][: len(lines[first + 1]) - len(lines[first + 1].lstrip())]
    rects = [f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in pieces]
    lines[first:last + 1] = [lines[first]] + rects
    path.write_text("\n".join(lines) + "\n")
    print(f"stub_obstruction: {len(stubs)} stubs, {LAYER} obstruction in {len(pieces)} rectangles, wrote {path}")


if __name__ == "__main__":
    main()
