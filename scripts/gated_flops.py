import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_db import Report, common_arguments, hardened_blocks, natural_key, read_block  # noqa: E402

FLOPS = ("DFF", "SDF")
LATCHES = ("DHL", "DLL")
GATES = ("ICG",)
CLOCK_PATH = ("BUF", "INV", "CKINVDC", "HB")
DEPTH = 64


def clocked_kind(master, report):
    name = master.getName()
    if name.startswith(FLOPS):
        return "flop"
    if name.startswith(LATCHES):
        return "latch"
    if name.startswith(GATES):
        return "gate"
    if master.isBlock():
        return None
    if master.findMTerm("CLK") is not None:
        report.error(f"clocked cell {name} is neither flop, latch nor clock gate")
    return None


def driver_of(net):
    driver = net.getFirstOutput()
    if driver is not None:
        return driver
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


# CLOCK SOURCE
# From a flop's clock pin back through buffers and inverters, to the first
# cell that is neither: a clock gate's GCLK makes the flop gated.
def clock_source(iterm, report):
    for _ in range(DEPTH):
        net = iterm.getNet()
        if net is None:
            return "unconnected"
        driver = driver_of(net)
        if driver is None:
            return "undriven"
        if isinstance(driver, odb.dbBTerm):
            return f"port {driver.getName()}"
        master = driver.getInst().getMaster()
        name = master.getName()
        if name.startswith(GATES) and driver.getMTerm().getName() == "GCLK":
            return "gate"
        if master.isBlock():
            return f"macro pin {name}/{driver.getMTerm().getName()}"
        if not name.startswith(CLOCK_PATH):
            return f"logic {name}"
        iterm = driver.getInst().findITerm("A")
        if iterm is None:
            report.error(f"clock buffer {name} has no input A")
    report.error(f"clock path of {iterm.getInst().getName()} is over {DEPTH} buffers deep")


def count_level(block, report):
    counts = collections.Counter()
    sources = collections.Counter()
    units = collections.Counter()
    for inst in block.getInsts():
        kind = clocked_kind(inst.getMaster(), report)
        if kind is None:
            continue
        counts[kind] += 1
        if kind != "flop":
            continue
        if inst.getMaster().getName().startswith("DFFASR"):
            counts["with asynchronous set or reset"] += 1
        clock = inst.findITerm("CLK")
        if clock is None:
            report.error(f"flop {inst.getName()} has no CLK pin")
        source = clock_source(clock, report)
        if source == "gate":
            counts["gated"] += 1
            continue
        sources[source] += 1
        units[(source, inst.getName().split("/")[0])] += 1
    if not counts["flop"]:
        report.error(f"{block.getName()} holds no flops")
    return counts, sources, units


def describe_level(block, counts, sources, units, report):
    flops = counts["flop"]
    report.line(f"level {block.getName()}")
    for label, value in (
        ("flops", flops),
        ("with asynchronous set or reset", counts["with asynchronous set or reset"]),
        ("gated flops", f"{counts['gated']} ({100 * counts['gated'] / flops:.1f}%)"),
        ("clock gates", counts["gate"]),
        ("latches, not counted", counts["latch"]),
    ):
        report.line(f"  {label:<32} {value}")
    for source, count in sorted(sources.items()):
        report.line(f"  ungated, clock from {source}: {count}")
        for (unit_source, unit), unit_count in sorted(units.items(), key=lambda item: natural_key(item[0][1])):
            if unit_source == source:
                report.line(f"    {unit:<40} {unit_count}")


def main():
    parser = argparse.ArgumentParser()
    common_arguments(parser)
    parser.add_argument("--min", type=float, help="least gated share over the whole design, percent")
    args = parser.parse_args()
    report = Report(args.report)

    top = read_block(args.design, args.lef, report)
    blocks = [read_block(path, args.lef, report) for path in args.block]
    copies = hardened_blocks(top, blocks, report)

    report.line(f"design {top.getName()} ({args.design})")
    report.line("flops: DFF* and SDF* cells, synchronizers included; clock gates and latches are not flops")
    report.line("gated: the clock pin is driven through buffers and inverters only from an ICG's GCLK")
    report.line()
    flops = gated = 0
    for block in blocks + [top]:
        counts, sources, units = count_level(block, report)
        describe_level(block, counts, sources, units, report)
        weight = copies.get(block.getName(), 1)
        flops += weight * counts["flop"]
        gated += weight * counts["gated"]
    report.line()

    share = 100 * gated / flops
    if blocks:
        terms = " + ".join(f"{copies[block.getName()]} x {block.getName()}" for block in blocks)
        report.line(f"whole design: {top.getName()} + {terms}")
    report.line(f"flops {flops}, gated {gated}, share {share:.2f}%")
    if args.min is not None:
        report.line(f"target at least {args.min:g}%")
        report.expect(share >= args.min, f"gated share {share:.2f}% is below {args.min:g}%")
    else:
        report.line("target none at this level")
    report.finish()


if __name__ == "__main__":
    main()
