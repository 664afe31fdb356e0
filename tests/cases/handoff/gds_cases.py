"""Two GDS files of the small case block, one with Metal2 and one without, run by $PYTHON_EXE."""

import argparse
import re
from pathlib import Path

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lyp", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

numbers = {}
for found in re.finditer(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)", Path(args.lyp).read_text()):
    numbers[found.group(1)] = (int(found.group(2)), int(found.group(3)))

for name, layers in (("tiny_block", ["Metal1.drawing", "Metal2.drawing"]), ("tiny_block_no_metal2", ["Metal1.drawing"])):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny_block")
    for index, layer in enumerate(layers):
        top.shapes(layout.layer(*numbers[layer])).insert(kdb.DBox(0, 2 * index, 20, 2 * index + 1))
    top.shapes(layout.layer(*numbers["Metal1.drawing"])).insert(kdb.DBox(0, 0, 20, 20))
    layout.write(str(Path(args.out) / f"{name}.gds"))
