#!/usr/bin/env python3
# Run with: openroad -python -exit scripts/eco_hold_routes.py ...

import argparse

import odb


# The detailed router routes every regular net again, even one that is
# already routed. A net held for an ECO route is made special, with its
# wire's shapes copied as special wires that the router sees as fixed. Its
# stored guides go, or the router would route it from them.
def hold(block, changed):
    held = 0
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in changed:
            continue
        # A net without a wire (an unread input) is held as it is, or the
        # router gives its pin a stub.
        wire = net.getWire()
        net.setSpecial()
        net.clearGuides()
        net.clearTracks()
        held += 1
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getVia()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
    return held


# The router writes the access points of every pin back at its end, and
# crashed there over the points that the first detailed route had stored.
# They are cleared, and it finds them again.
def clear_access_points(block):
    patterns = set()
    for inst in block.getInsts():
        patterns.add((inst.getMaster(), inst.getPinAccessIdx()))
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for master, index in patterns:
        if index < 0:
            continue
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                mpin.clearPinAccess(index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--changed", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed = set(open(args.changed).read().split())
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    missing = [name for name in changed if block.findNet(name) is None]
    if missing:
        raise SystemExit(f"eco_hold_routes: changed nets not found: {' '.join(missing)}")

    print(f"eco_hold_routes: {hold(block, changed)} nets held, {len(changed)} to route")
    clear_access_points(block)

    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
