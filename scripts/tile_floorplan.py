import argparse
import math
import re
import sys

import odb

ROW = 0.270
SITE = 0.054
TAP_PITCH = 25.0
PLAIN_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_")


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--growth", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def area(master):
        return master.getWidth() * master.getHeight() / dbu / dbu

    # SYNTHESIZED CELLS
    cell_area = 0.0
    flops = 0
    flop_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area += area(master)
        if PLAIN_FLOP.match(master.getName()):
            flops += 1
            flop_area += area(master)
    if not flops:
        sys.exit("tile_floorplan: no DFFHQN flops in the netlist")

    # SCAN AND TAPS
    scan = db.findMaster("SDFHx1_ASAP7_75t_L") or db.findMaster("SDFHx1_ASAP7_75t_R")
    tap = db.findMaster("TAPCELL_ASAP7_75t_L") or db.findMaster("TAPCELL_ASAP7_75t_R")
    if scan is None or tap is None:
        sys.exit("tile_floorplan: scan flop or tap cell missing from the libraries")
    scan_area = flops * area(scan) - flop_area

    # The core follows from the area at the end of the flow. Taps are counted
    # from a first guess of the outline and the estimate is repeated once.
    core_area = (cell_area + scan_area) * (1 + args.growth) / (args.utilization / 100)
    for _ in range(2):
        width = math.sqrt(core_area * args.aspect)
        height = core_area / width
        taps = math.ceil(height / ROW) * (math.ceil(width / TAP_PITCH) + 2)
        final_area = (cell_area + scan_area) * (1 + args.growth) + taps * area(tap)
        core_area = final_area / (args.utilization / 100)

    width = snap(math.sqrt(core_area * args.aspect), 2 * SITE)
    height = snap(core_area / width, ROW)
    margin_x = snap(args.margin, SITE)
    margin_y = snap(args.margin, ROW)

    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)

    print(f"synthesized cells {len(block.getInsts())}, area {cell_area:.1f} um2")
    print(f"plain flops {flops}, scan adds {scan_area:.1f} um2, taps about {taps}")
    print(f"growth after scan {args.growth:.0%}, final area {final_area:.1f} um2")
    print(f"core {width:.3f} x {height:.3f} um at {args.utilization:.0f}% final utilization")

    with open(args.output, "w") as handle:
        handle.write("# Written by scripts/tile_floorplan.py from the synthesized netlist.\n")
        handle.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
        handle.write("export DIE_AREA = " + " ".join(f"{value:.3f}" for value in die) + "\n")


if __name__ == "__main__":
    main()
