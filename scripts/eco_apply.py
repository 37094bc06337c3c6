#!/usr/bin/env python3
# Applies the ECO's cell swaps to the routed database.
import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    count = 0
    for line in open(args.swaps):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            sys.exit(f"eco_apply: cannot read line {line.strip()!r}")
        name, old, new = fields
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"eco_apply: no instance {name}")
        if inst.getMaster().getName() != old:
            sys.exit(f"eco_apply: {name} is {inst.getMaster().getName()}, not {old}")
        master = db.findMaster(new)
        if master is None:
            sys.exit(f"eco_apply: no master {new}")
        if master.getWidth() != inst.getMaster().getWidth():
            sys.exit(f"eco_apply: {new} is not as wide as {old}")
        if not inst.swapMaster(master):
            sys.exit(f"eco_apply: {name} cannot take {new}")
        count += 1

    odb.write_db(db, args.output)
    print(f"eco_apply: {count} cells swapped")


if __name__ == "__main__":
    main()
