#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spa_cluster_floorplan import (BUMP_PITCH, M5_STRAPS, M8_PITCH, M8_WIDTH, M9_WIDTH, PAD, PAD_STRAPS,  # noqa: E402
                                   Floorplan, lef_size)

USAGE = "usage: bumps.py TILE_LEF SRAM_LEF BANK_LEF GRID_TCL SOURCES_TOML"

SOURCE_ROWS = (-5.0, 0.0, 5.0)  # points along each strap under a pad, from its centre


def main():
    if len(sys.argv) != 6:
        raise SystemExit(USAGE)
    plan = Floorplan(lef_size(sys.argv[1], "spa_tile"), lef_size(sys.argv[2]), lef_size(sys.argv[3]))
    core_x, core_y, _, _ = plan.core()
    bumps = plan.bumps()

    # M9 straps fill the pad width. pdngen offsets count from the core
    # corner to the strap's centre line.
    strap_pitch = (PAD - M9_WIDTH) / (PAD_STRAPS - 1)
    strap_centres = [-(PAD - M9_WIDTH) / 2 + i * strap_pitch for i in range(PAD_STRAPS)]
    first = {}
    for net, x, y in bumps:
        column, row = first.get(net, (x, y))
        first[net] = (min(column, x), min(row, y))

    lines = [f"set m5_{key} {value}" for key, value in M5_STRAPS.items()]
    lines.append(f"set m8_width {M8_WIDTH}")
    lines.append(f"set m8_pitch {M8_PITCH}")
    lines.append(f"set m9_width {M9_WIDTH}")
    lines.append(f"set bump_pitch {BUMP_PITCH}")
    m8 = []
    m9 = []
    for net in ("VDD", "VSS"):
        column, row = first[net]
        m8 += [net, f"{(row - core_y) % M8_PITCH:.3f}"]
        for centre in strap_centres:
            m9 += [net, f"{(column + centre - core_x) % BUMP_PITCH:.3f}"]
    lines.append(f"set m8_straps {{{' '.join(m8)}}}")
    lines.append(f"set m9_straps {{{' '.join(m9)}}}")
    with open(sys.argv[4], "w") as out:
        out.write("\n".join(lines) + "\n")

    # IR SOURCES
    # Sign-off feeds each rail at the M9 strap points under its pads.
    with open(sys.argv[5], "w") as out:
        out.write("[power.sources]\n")
        for net in ("VDD", "VSS"):
            points = [f'["M9", {x + dx:.3f}, {y + dy:.3f}]'
                      for bump_net, x, y in bumps if bump_net == net
                      for dx in strap_centres for dy in SOURCE_ROWS]
            out.write(f"{net} = [\n  " + ",\n  ".join(points) + ",\n]\n")
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in ("VDD", "VSS")}
    print(f"bumps: {counts['VDD']} VDD and {counts['VSS']} VSS bumps on a {plan.die_w:.3f} x {plan.die_h:.3f} um die")


main()
