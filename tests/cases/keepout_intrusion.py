"""Copies a chip database with one cell and one Metal2 wire moved into the north-east keep-out, run by openroad -python."""

import argparse

import odb

KEEPOUT_UM = 300.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    middle_x = core.xMax() - round(KEEPOUT_UM / 2 * dbu)
    middle_y = core.yMax() - round(KEEPOUT_UM / 2 * dbu)

    # One row cell into the middle of the keep-out
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
    cell.setLocation(middle_x, middle_y)
    print(f"moved {cell.getName()} into the keep-out")

    # One signal net gets a Metal2 segment across it
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer("Metal2"), "ROUTED")
    encoder.addPoint(middle_x, middle_y - round(50 * dbu))
    encoder.addPoint(middle_x, middle_y + round(50 * dbu))
    encoder.end()
    print(f"routed {net.getName()} across the keep-out")

    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
