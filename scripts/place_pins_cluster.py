#!/usr/bin/env python3
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spa_cluster_floorplan import Floorplan, M5_STRAPS  # noqa: E402

USAGE = "usage: openroad -python -exit place_pins_cluster.py SYNTH_ODB OUTPUT_TCL"

# M4 AND M5 TRACKS
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
PIN_LENGTH = 0.5

BUS_PITCH = 0.48  # ten M5 tracks between neighbours on the south edge
SPILL_PITCH = 0.192  # four M4 tracks on the east and west edges
CLOCK_SPACE = 2.0  # room on both sides of a clock pin
SPILL_RISE = 2.0  # first spill pin above the tile row


def fail(message):
    print(f"place_pins_cluster: {message}", file=sys.stderr)
    sys.exit(1)


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


class Edge:
    """Pins along one edge, each on the nearest free track at or past the wanted spot."""

    def __init__(self, layer, offset, pitch, blocked=None):
        self.layer = layer
        self.offset = offset
        self.pitch = pitch
        self.blocked = blocked or (lambda position: False)
        self.taken = set()
        self.pins = []

    def put(self, name, position):
        track = max(0, round((position - self.offset) / self.pitch))
        while track in self.taken or self.blocked(self.offset + track * self.pitch):
            track += 1
        self.taken.add(track)
        self.pins.append((name, self.offset + track * self.pitch))

    def row(self, names, centre, pitch):
        start = centre - pitch * (len(names) - 1) / 2
        for i, name in enumerate(names):
            self.put(name, start + i * pitch)


def main():
    if len(sys.argv) != 3:
        fail(USAGE)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def master_size(name):
        master = db.findMaster(name)
        if master is None:
            fail(f"no LEF view of {name}")
        return master.getWidth() / dbu, master.getHeight() / dbu

    plan = Floorplan(master_size("spa_tile"), master_size("fakeram7_256x256"), master_size("fakeram_256x64"))
    ports = {term.getName() for term in block.getBTerms() if term.getSigType() == "SIGNAL"}

    # M5 STRAPS
    # South pins keep clear of the core grid's M5 straps, which start a row
    # above them, so that every pin can leave on its own track.
    # pdngen's offset is the centre line of the first strap of each pair.
    core_x = plan.core()[0]
    first_edge = M5_STRAPS["offset"] - M5_STRAPS["width"] / 2
    pair_span = 2 * M5_STRAPS["width"] + M5_STRAPS["spacing"]
    clearance = 0.05

    def under_strap(x):
        phase = (x - core_x - first_edge) % M5_STRAPS["pitch"]
        return phase > M5_STRAPS["pitch"] - clearance or phase < pair_span + clearance

    south = Edge("M5", M5_OFFSET, M5_PITCH, under_strap)
    centre = plan.die_w / 2

    # SOUTH CENTRE
    # The link block sits at the centre of the south band: input link west of
    # the clock pins, output link east of them.
    link_in = ["link_in_valid"] + bits("link_in_data", 64) + ["link_in_ready"]
    link_out = ["link_out_valid"] + bits("link_out_data", 64) + ["link_out_ready"]
    link_side = ["link_clk", "link_rst_n"] + [f"scan_{d}[{c}]" for c in (46, 47) for d in ("in", "out")]
    core_side = ["core_rst_n", "sched_start", "scan_en"] + [f"scan_{d}[{c}]" for c in range(40, 46) for d in ("in", "out")]

    south.put("core_clk", centre)
    span_link_side = BUS_PITCH * len(link_side)
    south.row(link_side, centre - CLOCK_SPACE - span_link_side / 2, BUS_PITCH)
    south.row(core_side, centre + CLOCK_SPACE + BUS_PITCH * len(core_side) / 2, BUS_PITCH)
    west_end = centre - CLOCK_SPACE - span_link_side - CLOCK_SPACE
    east_end = centre + CLOCK_SPACE + BUS_PITCH * len(core_side) + CLOCK_SPACE
    south.row(link_in, west_end - BUS_PITCH * len(link_in) / 2, BUS_PITCH)
    south.row(link_out, east_end + BUS_PITCH * len(link_out) / 2, BUS_PITCH)

    # TILE CHAINS
    # Chains 5t to 5t+4 run through tile t, so their pins sit under its column.
    for tile in range(8):
        chain = [f"scan_{d}[{5 * tile + k}]" for k in range(5) for d in ("in", "out")]
        south.row(chain, plan.tile_centre(tile), BUS_PITCH)

    # EAST AND WEST
    # Neighbour spill pins face the destination registers at the bottom of
    # the spine.
    sides = {}
    for side in ("west", "east"):
        edge = Edge("M4", M4_OFFSET, M4_PITCH)
        names = []
        for direction in ("in", "out"):
            prefix = f"spill_{side}_{direction}"
            names += [f"{prefix}_valid"] + bits(f"{prefix}_tag", 9) + bits(f"{prefix}_data", 64) + [f"{prefix}_ready"]
        first = plan.spine_y + SPILL_RISE
        for i, name in enumerate(names):
            edge.put(name, first + i * SPILL_PITCH)
        sides[side] = edge

    # CHECK AGAINST THE NETLIST
    placed = [name for edge in (south, sides["west"], sides["east"]) for name, _ in edge.pins]
    missing = ports - set(placed)
    extra = set(placed) - ports
    if missing or extra:
        fail(f"ports without a site: {sorted(missing)[:8]}, sites without a port: {sorted(extra)[:8]}")
    if len(placed) != len(set(placed)):
        fail("a port is placed twice")

    lines = []
    for name, x in south.pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} {PIN_LENGTH / 2:.3f}}} "
                     f"-pin_size {{0.024 {PIN_LENGTH}}}")
    for side, x in (("west", PIN_LENGTH / 2), ("east", plan.die_w - PIN_LENGTH / 2)):
        for name, y in sides[side].pins:
            lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{PIN_LENGTH} 0.024}}")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"place_pins_cluster: {len(lines)} pins written to {sys.argv[2]}")


main()
