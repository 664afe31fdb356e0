"""Copies a chip database with one signal net given a TopMetal1 segment, run by openroad -python."""

import argparse

import odb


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

    # A short TopMetal1 segment near the core's south-west corner, on a
    # signal net that has no wire yet in a placed database
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None)
    x = core.xMin() + round(100 * dbu)
    y = core.yMin() + round(100 * dbu)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer("TopMetal1"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + round(50 * dbu))
    encoder.end()
    print(f"routed {net.getName()} on TopMetal1")

    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
