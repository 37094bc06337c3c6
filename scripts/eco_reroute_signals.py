#!/usr/bin/env python3
# Run with: openroad -python -exit scripts/eco_reroute_signals.py ...

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_hold_routes import clear_access_points, hold  # noqa: E402


# The guides of the top's global route, from its routed database. The ECO's
# clock route has cleared them on the nets that it held.
def base_guides(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    guides = {}
    for net in db.getChip().getBlock().getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        items = []
        for guide in net.getGuides():
            via = guide.getViaLayer()
            box = guide.getBox()
            items.append((guide.getLayer().getName(), via.getName() if via else None,
                          box.xMin(), box.yMin(), box.xMax(), box.yMax(), guide.isCongested()))
        if items:
            guides[net.getName()] = items
    odb.dbDatabase.destroy(db)
    return guides


# A signal net that is routed again gets those guides back and loses its
# wire. It stays special only while the ECO's global route runs, so that
# this route leaves its guides alone, and eco_route.tcl makes it regular
# again before the detailed route. Clock nets and nets without guides are
# held as scripts/eco_hold_routes.py holds them.
def rerouted_nets(block, changed, guides):
    nets = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if net.getName() in changed or net.getName() not in guides:
            continue
        nets.append(net)
    return nets


def restore_guides(block, net, items):
    tech = block.getDb().getTech()
    for guide in net.getGuides():
        odb.dbGuide.destroy(guide)
    for layer, via, x0, y0, x1, y1, congested in items:
        via_layer = tech.findLayer(via) if via else None
        odb.dbGuide.create(net, tech.findLayer(layer), via_layer, odb.Rect(x0, y0, x1, y1), congested)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--changed", required=True, help="file with one net name a line")
    parser.add_argument("--guides", required=True, help="routed database with the global route's guides")
    parser.add_argument("--rerouted", required=True, help="written: the signal nets routed again")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed = set(open(args.changed).read().split())
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    missing = [name for name in changed if block.findNet(name) is None]
    if missing:
        raise SystemExit(f"eco_reroute_signals: changed nets not found: {' '.join(missing)}")

    guides = base_guides(args.guides)
    rerouted = rerouted_nets(block, changed, guides)
    names = {net.getName() for net in rerouted}
    held = hold(block, changed | names)
    for net in rerouted:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
        restore_guides(block, net, guides[net.getName()])
        net.setSpecial()
    with open(args.rerouted, "w") as output:
        output.write("".join(f"{name}\n" for name in sorted(names)))
    print(f"eco_reroute_signals: {held} nets held, {len(changed)} to route, "
          f"{len(rerouted)} routed again from their guides")
    clear_access_points(block)

    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
