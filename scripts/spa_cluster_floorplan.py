#!/usr/bin/env python3
import math
import re
import sys

# SITE GRID
SITE_X = 0.054
ROW_Y = 0.27
TILE_GRID_X = 0.432  # common multiple of the site and the M5 track pitch

# MARGINS
TILES = 8
TILE_CHANNEL = 10.0  # plain channel between tiles, an upper bound
EDGE = 12.0  # east and west ends of the row
SRAM_GAP = 8.0  # SRAM top edge to tile south edge
INNER_CHANNEL = 20.0  # between the two SRAMs of a column, pins facing in
SOUTH_BAND = 30.0  # PC replicas, staging, BIST, link
BUS_BAND = 40.0  # spill and state buses above the tiles, under the banks
BANK_CHANNEL = 20.0  # between the two bank stacks, pins facing in
BANK_GAP = 1.08  # between the two banks of a stack
CORE_INSET = 1.08  # die edge to core edge, room for the pins

# POWER GRID
# The M5 straps are set here because the south pins keep clear of them.
M5_STRAPS = {"offset": 0.3, "width": 0.12, "spacing": 0.072, "pitch": 5.4}
BUMP_PITCH = 50.0  # each rail, VSS offset by half a pitch in x and y
PAD = 16.0  # square M9 landing under each bump
PAD_STRAPS = 4  # M9 straps under a pad; pdngen drops 1.6 um M9 straps 2 um apart or closer
M9_WIDTH = 1.6
M8_WIDTH = 1.6
M8_PITCH = 10.0  # each rail

USAGE = "usage: spa_cluster_floorplan.py TILE_LEF SRAM_LEF BANK_LEF die|core"


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def lef_size(path, macro=None):
    text = open(path).read()
    if macro:
        text = text[text.index(f"MACRO {macro}"):]
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not found:
        raise SystemExit(f"{path}: no SIZE statement")
    return float(found.group(1)), float(found.group(2))


# Every coordinate is in um from the lower left corner of the die.
class Floorplan:
    def __init__(self, tile, sram, bank):
        self.tile_w, self.tile_h = tile
        self.sram_w, self.sram_h = sram
        self.bank_w, self.bank_h = bank

        # Tile row
        self.tile_pitch = snap_down(self.tile_w + TILE_CHANNEL, TILE_GRID_X)
        self.tile_x0 = snap_up(EDGE, TILE_GRID_X)
        row_w = (TILES - 1) * self.tile_pitch + self.tile_w
        self.die_w = snap_up(2 * self.tile_x0 + row_w, TILE_GRID_X)
        self.die_h = snap_up(self.die_w / 2, ROW_Y)

        # Bands from the south edge up
        self.sram_y = snap_up(SOUTH_BAND, ROW_Y)
        self.tile_y = snap_up(self.sram_y + self.sram_h + SRAM_GAP, ROW_Y)
        self.spine_y = self.tile_y + self.tile_h
        self.bank_y = snap_up(self.spine_y + BUS_BAND, ROW_Y)

        pair_w = 2 * self.sram_w + INNER_CHANNEL
        if pair_w > self.tile_w:
            raise SystemExit(f"SRAM pair ({pair_w:.2f} um) is wider than the tile ({self.tile_w:.2f} um)")
        if self.bank_y + 2 * self.bank_h + BANK_GAP > self.die_h - CORE_INSET:
            raise SystemExit("state banks do not fit in the spine")

    def die(self):
        return (0.0, 0.0, self.die_w, self.die_h)

    def core(self):
        return (CORE_INSET, CORE_INSET, self.die_w - CORE_INSET, self.die_h - CORE_INSET)

    def tile(self, index):
        x = self.tile_x0 + index * self.tile_pitch
        return (x, self.tile_y, x + self.tile_w, self.tile_y + self.tile_h)

    def tile_centre(self, index):
        x0, _, x1, _ = self.tile(index)
        return (x0 + x1) / 2

    def sram(self, index, half):
        """Half 0 is the west SRAM (R180), half 1 the east one (MX)."""
        centre = self.tile_centre(index)
        if half == 0:
            x = centre - INNER_CHANNEL / 2 - self.sram_w
            orient = "R180"
        else:
            x = centre + INNER_CHANNEL / 2
            orient = "MX"
        return (x, self.sram_y, orient)

    def bank(self, index):
        """Banks 0 and 1 stack west of the channel (MY), 2 and 3 east of it (R0).

        Both orientations keep rd_out at the bottom, nearest the tiles.
        """
        centre = self.die_w / 2
        y = self.bank_y + (index % 2) * (self.bank_h + BANK_GAP)
        if index < 2:
            return (centre - BANK_CHANNEL / 2 - self.bank_w, y, "MY")
        return (centre + BANK_CHANNEL / 2, y, "R0")

    def inner_channel(self, index):
        centre = self.tile_centre(index)
        return (centre - INNER_CHANNEL / 2, self.sram_y, centre + INNER_CHANNEL / 2, self.sram_y + self.sram_h)

    def bumps(self):
        """(net, x, y) of every bump, on a half-pitch lattice centred on the die."""
        step = BUMP_PITCH / 2
        columns = int((self.die_w - PAD) // step) + 1
        rows = int((self.die_h - PAD) // step) + 1
        x0 = (self.die_w - step * (columns - 1)) / 2
        y0 = (self.die_h - step * (rows - 1)) / 2
        found = []
        for column in range(columns):
            for row in range(rows):
                if column % 2 == row % 2:
                    net = "VDD" if column % 2 == 0 else "VSS"
                    found.append((net, x0 + step * column, y0 + step * row))
        return found

    def bank_channel(self):
        centre = self.die_w / 2
        return (centre - BANK_CHANNEL / 2, self.bank_y,
                centre + BANK_CHANNEL / 2, self.bank_y + 2 * self.bank_h + BANK_GAP)


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in ("die", "core"):
        raise SystemExit(USAGE)
    plan = Floorplan(lef_size(sys.argv[1], "spa_tile"), lef_size(sys.argv[2]), lef_size(sys.argv[3]))
    box = plan.die() if sys.argv[4] == "die" else plan.core()
    print(" ".join(f"{value:.3f}" for value in box))


if __name__ == "__main__":
    main()
