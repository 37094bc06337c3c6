import argparse
import collections
import re

import odb

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ASIDE = ("BUF", "TIE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    counts = collections.Counter()
    flavors = collections.Counter()
    area = 0.0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(PHYSICAL):
            counts["physical"] += 1
            continue
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight() / dbu / dbu
        counts["cells"] += 1
        if name.startswith(ASIDE):
            counts["buffers and ties"] += 1
        if name.startswith(("DFF", "SDF")):
            counts["flops"] += 1
        if name.startswith("ICG"):
            counts["clock gates"] += 1
        match = FLAVOR.search(name)
        flavors[FLAVOR_NAMES[match.group(1)] if match else "other"] += 1

    cells = counts["cells"]
    print(f"database            {args.odb}")
    print(f"cells               {cells}")
    print(f"cells without buffers and ties {cells - counts['buffers and ties']}")
    print(f"flops               {counts['flops']}")
    print(f"clock gates         {counts['clock gates']}")
    print(f"cell area           {area:.1f} um2")
    for flavor in ("LVT", "RVT", "SLVT", "other"):
        if flavors[flavor]:
            print(f"{flavor:<19} {flavors[flavor]} ({100 * flavors[flavor] / cells:.1f}%)")
    print(f"physical cells      {counts['physical']}")


if __name__ == "__main__":
    main()
