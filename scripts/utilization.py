import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_db import Report, common_arguments, kind_of, micron_area, read_block  # noqa: E402


def union_area(boxes):
    """Area of the union of rectangles (x0, y0, x1, y1), on the grid of their edges."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def macro_keepouts(block, halo, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    boxes = []
    sources = collections.Counter()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        own = inst.getHalo()
        if own is not None:
            margins = (own.xMin(), own.yMin(), own.xMax(), own.yMax())
            sources["its own halo"] += 1
        elif halo is not None:
            x, y = (round(value * dbu) for value in halo)
            margins = (x, y, x, y)
            sources[f"{halo[0]:g} x {halo[1]:g} um given"] += 1
        else:
            report.error(f"macro {inst.getName()} has no halo and none is given")
        boxes.append((max(box.xMin() - margins[0], core.xMin()), max(box.yMin() - margins[1], core.yMin()),
                      min(box.xMax() + margins[2], core.xMax()), min(box.yMax() + margins[3], core.yMax())))
    return [box for box in boxes if box[0] < box[2] and box[1] < box[3]], sources


def main():
    parser = argparse.ArgumentParser()
    common_arguments(parser)
    parser.add_argument("--halo", type=float, nargs=2, metavar=("X", "Y"),
                        help="halo in um for macros that carry none in the database")
    parser.add_argument("--target", type=float, help="utilization of the core, percent")
    parser.add_argument("--tolerance", type=float, default=0.0, help="allowed distance from the target, points")
    args = parser.parse_args()
    report = Report(args.report)

    block = read_block(args.design, args.lef, report)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        report.error(f"{block.getName()} has no core area")

    kinds = collections.Counter()
    areas = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        if kind is None:
            report.error(f"{inst.getName()}: master {master.getName()} has LEF class {master.getType()}")
        kinds[kind] += 1
        areas[kind] += micron_area(block, master)
    cell_area = areas["cell"] + areas["tap"]
    if not kinds["cell"]:
        report.error(f"{block.getName()} holds no standard cells")

    report.line(f"design {block.getName()} ({args.design})")
    report.line("standard-cell area: logic, clock tree, buffers, ties and taps; fill, decap and macros left out")
    report.line(f"core                      {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {core_area:.1f} um2")
    report.line(f"standard cells            {kinds['cell'] + kinds['tap']}, {cell_area:.1f} um2"
                f" (taps {kinds['tap']}, {areas['tap']:.1f} um2)")
    report.line(f"utilization of the core   {100 * cell_area / core_area:.2f}%")

    if kinds["macro"]:
        boxes, sources = macro_keepouts(block, args.halo, report)
        keepout = union_area(boxes) / dbu / dbu
        free = core_area - keepout
        halos = ", ".join(f"{count} with {source}" for source, count in sorted(sources.items()))
        report.line(f"macros                    {kinds['macro']}, {areas['macro']:.1f} um2; halos: {halos}")
        report.line(f"macros and halos in core  {keepout:.1f} um2")
        report.line(f"core less macros, halos   {free:.1f} um2")
        report.line(f"utilization of that area  {100 * cell_area / free:.2f}%")
        rows = sum(row.getSiteCount() * row.getSite().getWidth() * row.getSite().getHeight()
                   for row in block.getRows()) / dbu / dbu
        report.line(f"placement rows cover      {rows:.1f} um2 (for comparison)")

    utilization = 100 * cell_area / core_area
    if args.target is not None:
        report.line(f"target {args.target:g}% of the core, within {args.tolerance:g} points")
        report.expect(abs(utilization - args.target) <= args.tolerance,
                      f"utilization {utilization:.2f}% is more than {args.tolerance:g} points from {args.target:g}%")
    else:
        report.line("target none at this level")
    report.finish()


if __name__ == "__main__":
    main()
