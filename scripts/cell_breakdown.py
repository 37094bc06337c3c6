#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
MACROS = ("fakeram", "spa_tile")
ASIDE = ("BUF", "TIE")

# Units of the top, by instance path. The first match wins, so a BIST
# engine inside a column or the state arbiter counts as BIST.
CLUSTER_UNITS = [
    ("BIST engines", r"(^|\.)u_march(\.|$)"),
    ("configuration engine", r"^u_link\.u_config(\.|$)"),
    ("link", r"^u_link(\.|$)"),
    ("neighbour registers", r"^u_spill\.destination\[\d+\]\.u_neighbour(\.|$)"),
    ("destination registers", r"^u_spill\.destination\[\d+\]\.u_register(\.|$)"),
    ("east, west and host registers", r"^u_spill\.u_(east_out|west_out|host)(\.|$)"),
    ("spill merge, ready and flags", r"^u_spill(\.|$)"),
    ("staging registers and write ports", r"^column\[\d+\]\.u_instr(\.|$)"),
    ("sequencer and PC replicas", r"^(u_sequencer|column\[\d+\]\.u_replica)(\.|$)"),
    ("state arbiter", r"^u_state(\.|$)"),
    ("core reset and top", r""),
]

TILE_UNITS = [
    ("state files", r"\.u_state_file(\.|$)"),
    ("slices", r"\.u_slice(\.|$)"),
    ("group lookahead", r"\.u_lookahead(\.|$)"),
    ("crossbar", r"^u_crossbar(\.|$)"),
    ("instruction register, port registers and gates", r""),
]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    modules = collections.OrderedDict()
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = clean(match.group(1))
                modules[current] = []
                continue
            if current is None or line.startswith("endmodule"):
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "assign"):
                modules[current].append((clean(match.group(1)), clean(match.group(2))))
    return modules


def leaves(modules, module, path):
    for kind, name in modules[module]:
        child = f"{path}.{name}" if path else name
        if kind in modules:
            yield from leaves(modules, kind, child)
        else:
            yield kind, path


def classify(kind):
    if kind.startswith(MACROS):
        return "macros"
    if kind.startswith(ASIDE):
        return "buffers and ties"
    return "cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the module no other instantiates)")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    used = {kind for body in modules.values() for kind, _ in body}
    top = args.top or next(name for name in modules if name not in used)
    if top not in modules:
        sys.exit(f"error: module {top} not in {args.netlist}")
    units = {"spa_cluster": CLUSTER_UNITS, "spa_tile": TILE_UNITS}.get(top)
    if units is None:
        sys.exit(f"error: no unit list for module {top}")

    # Count per unit
    order = [label for label, _ in units]
    patterns = [(label, re.compile(pattern)) for label, pattern in units]
    counts = {label: collections.Counter() for label in order}
    hierarchical = len(modules) > 1
    for kind, path in leaves(modules, top, ""):
        label = next(label for label, pattern in patterns if pattern.search(path))
        group = classify(kind)
        counts[label][group] += 1
        if group == "cells" and kind.startswith(("DFF", "SDF")):
            counts[label]["flops"] += 1
        if group == "cells" and kind.startswith("ICG"):
            counts[label]["clock gates"] += 1

    # Report
    total = collections.Counter()
    print(f"netlist {args.netlist}")
    print(f"top     {top}, {'hierarchical' if hierarchical else 'flat'}")
    print()
    print(f"{'unit':<48} {'cells':>7} {'flops':>6} {'gates':>6} {'buffers':>8}")
    for label in order:
        count = counts[label]
        total.update(count)
        print(f"{label:<48} {count['cells']:>7} {count['flops']:>6} "
              f"{count['clock gates']:>6} {count['buffers and ties']:>8}")
    print(f"{'total':<48} {total['cells']:>7} {total['flops']:>6} "
          f"{total['clock gates']:>6} {total['buffers and ties']:>8}")
    print()
    print("cells exclude buffers, ties and macros; buffers counts buffers and ties")
    print(f"macros  {total['macros']}")
    if not hierarchical:
        print("note: flat netlist, every cell falls in the last unit")


if __name__ == "__main__":
    main()
