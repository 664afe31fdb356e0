"""Instance boxes of a placed chip by kind, for placement_picture.py (openroad -python)."""

import re
import sys

import odb

EAST = ("voter", "xchg_rx_a", "xchg_rx_b", "xchg_tx", "cfg_tx")
UNIT = re.compile(r"^u_core\\?/(g_bank\\?\[(\d)\\?\]\.u_bank|u_(\w+?))\\?/")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master.isBlock():
            kind = "macro"
        elif master.isPad() or name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            kind = "pad"
        elif inst.getName().startswith("reset_"):
            kind = "reset"
        else:
            found = UNIT.match(inst.getName())
            if not found:
                kind = "other"
            elif found.group(2):
                kind = "bank"
            elif found.group(3) in EAST:
                kind = "east"
            else:
                kind = "unit"
        box = inst.getBBox()
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
