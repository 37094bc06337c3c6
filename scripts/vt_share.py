import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_db import Report, common_arguments, hardened_blocks, kind_of, read_block  # noqa: E402

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_level(block, report):
    kinds = collections.Counter()
    flavors = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        if kind is None:
            report.error(f"{inst.getName()}: master {master.getName()} has LEF class {master.getType()}")
        kinds[kind] += 1
        if kind != "cell":
            continue
        match = FLAVOR.search(master.getName())
        if match is None:
            report.error(f"{inst.getName()}: no threshold flavour in {master.getName()}")
        flavors[FLAVOR_NAMES[match.group(1)]] += 1
    if not kinds["cell"]:
        report.error(f"{block.getName()} holds no standard cells")
    return kinds, flavors


def describe(name, kinds, flavors, report):
    cells = kinds["cell"]
    report.line(f"level {name}")
    report.line(f"  cells                  {cells}")
    for flavor in ("LVT", "RVT", "SLVT"):
        report.line(f"  {flavor:<22} {flavors[flavor]} ({100 * flavors[flavor] / cells:.2f}%)")
    report.line(f"  left out: fill and decap {kinds['fill']}, taps {kinds['tap']}, macros {kinds['macro']}")


def main():
    parser = argparse.ArgumentParser()
    common_arguments(parser)
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share of cells, percent")
    args = parser.parse_args()
    report = Report(args.report)

    top = read_block(args.design, args.lef, report)
    blocks = [read_block(path, args.lef, report) for path in args.block]
    copies = hardened_blocks(top, blocks, report)

    report.line(f"design {top.getName()} ({args.design})")
    report.line("cells: standard cells of the level, clock tree, buffers and ties included;")
    report.line("       fill, decap, taps, SRAM macros and hardened blocks left out")
    report.line(f"target SLVT at most {args.max:g}% of cells, at each level and over the whole design")
    report.line()

    shares = {}
    whole_cells = 0
    whole = collections.Counter()
    for block in blocks + [top]:
        kinds, flavors = count_level(block, report)
        describe(block.getName(), kinds, flavors, report)
        shares[block.getName()] = 100 * flavors["SLVT"] / kinds["cell"]
        weight = copies.get(block.getName(), 1)
        whole_cells += weight * kinds["cell"]
        for flavor, count in flavors.items():
            whole[flavor] += weight * count
    if blocks:
        terms = " + ".join(f"{copies[block.getName()]} x {block.getName()}" for block in blocks)
        report.line(f"whole design: {top.getName()} + {terms}")
        report.line(f"  cells                  {whole_cells}")
        report.line(f"  SLVT                   {whole['SLVT']} ({100 * whole['SLVT'] / whole_cells:.2f}%)")
        shares["whole design"] = 100 * whole["SLVT"] / whole_cells
    report.line()

    for name, share in shares.items():
        report.expect(share <= args.max, f"SLVT is {share:.2f}% of the cells of {name}, over {args.max:g}%")
    report.finish()


if __name__ == "__main__":
    main()
