"""Bad copies of a chip database for the outline check, run by openroad -python.

keepout: one cell and one Metal2 wire moved into the north-east keep-out.
signal_layer: one signal net given a TopMetal1 segment near the south-west core corner.
match_shift: the matcher moved north by half the TopMetal2 strap pitch after the power grid."""

import argparse

import odb

KEEPOUT_UM = 300.0
STRAP_PITCH_UM = 50.0


def add_segment(db, net, layer, x, y0, y1):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer(layer), "ROUTED")
    encoder.addPoint(x, y0)
    encoder.addPoint(x, y1)
    encoder.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["keepout", "signal_layer", "match_shift"])
    parser.add_argument("odb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    # A signal net that has no wire yet in a placed database
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is None)

    if args.case == "keepout":
        middle_x = core.xMax() - round(KEEPOUT_UM / 2 * dbu)
        middle_y = core.yMax() - round(KEEPOUT_UM / 2 * dbu)
        cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
        cell.setLocation(middle_x, middle_y)
        print(f"moved {cell.getName()} into the keep-out")
        add_segment(db, net, "Metal2", middle_x, middle_y - round(50 * dbu), middle_y + round(50 * dbu))
        print(f"routed {net.getName()} across the keep-out")
    elif args.case == "match_shift":
        match = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "katun_match")
        x, y = match.getLocation()
        status = match.getPlacementStatus()
        match.setPlacementStatus("PLACED")
        match.setLocation(x, y + round(STRAP_PITCH_UM / 2 * dbu))
        match.setPlacementStatus(status)
        print(f"moved {match.getName()} north by {STRAP_PITCH_UM / 2:g} um")
    else:
        x = core.xMin() + round(100 * dbu)
        y = core.yMin() + round(100 * dbu)
        add_segment(db, net, "TopMetal1", x, y, y + round(50 * dbu))
        print(f"routed {net.getName()} on TopMetal1")

    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
