#!/usr/bin/env python3
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spa_cluster_floorplan import Floorplan  # noqa: E402

USAGE = "usage: openroad -python -exit place_macros.py FLOORPLAN_ODB OUTPUT_TCL"

TILE = "spa_tile"
SRAM = "fakeram7_256x256"
BANK = "fakeram_256x64"
WORD_HALF = 256
BUFFER_DEPTH = 4


def fail(message):
    print(f"place_macros: {message}", file=sys.stderr)
    sys.exit(1)


def index_in_name(inst):
    numbers = re.findall(r"\d+", inst.getName())
    if not numbers:
        fail(f"{inst.getName()}: no index in the instance name")
    return int(numbers[-1])


def ordered(insts, count, kind):
    by_index = {}
    for inst in insts:
        index = index_in_name(inst)
        if index in by_index:
            fail(f"{kind} index {index} is taken by {by_index[index].getName()} and {inst.getName()}")
        by_index[index] = inst
    if sorted(by_index) != list(range(count)):
        fail(f"expected {kind} indices 0 to {count - 1}, found {sorted(by_index)}")
    return [by_index[i] for i in range(count)]


def signal_terms(inst, direction):
    return [term for term in inst.getITerms()
            if term.getSigType() == "SIGNAL" and term.getIoType() == direction]


def word_sink(sram):
    """The tile and instr_word bit that rd_out[0] of an instruction SRAM reaches, through buffers."""
    start = sram.findITerm("rd_out[0]")
    if start is None or start.getNet() is None:
        fail(f"{sram.getName()}: rd_out[0] is not connected")
    nets = [start.getNet()]
    seen = set()
    for _ in range(BUFFER_DEPTH):
        following = []
        for net in nets:
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for term in net.getITerms():
                inst = term.getInst()
                master = inst.getMaster()
                name = term.getMTerm().getName()
                if master.getName() == TILE:
                    found = re.fullmatch(r"instr_word\[(\d+)\]", name)
                    if found:
                        return inst, int(found.group(1))
                elif not master.isBlock() and term.isInputSignal():
                    inputs = signal_terms(inst, "INPUT")
                    outputs = signal_terms(inst, "OUTPUT")
                    if len(inputs) == 1 and len(outputs) == 1 and outputs[0].getNet():
                        following.append(outputs[0].getNet())
        nets = following
    fail(f"{sram.getName()}: rd_out[0] reaches no instr_word pin of a tile")


def find_macros(block):
    """Tiles and banks by index, and the SRAMs by (tile, half)."""
    groups = {TILE: [], SRAM: [], BANK: []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() not in groups:
            fail(f"{inst.getName()}: unexpected macro {master.getName()}")
        groups[master.getName()].append(inst)

    tiles = ordered(groups[TILE], 8, "tile")
    banks = ordered(groups[BANK], 4, "bank")
    if len(groups[SRAM]) != 16:
        fail(f"expected 16 instruction SRAMs, found {len(groups[SRAM])}")

    # Each instruction SRAM belongs to the tile its rd_out pins feed, west
    # for word bits 255:0 and east for 511:256.
    tile_index = {inst.getName(): index for index, inst in enumerate(tiles)}
    srams = {}
    for sram in groups[SRAM]:
        tile, bit = word_sink(sram)
        key = (tile_index[tile.getName()], bit // WORD_HALF)
        if key in srams:
            fail(f"{sram.getName()} and {srams[key].getName()} both feed tile {key[0]} half {key[1]}")
        srams[key] = sram
    return tiles, srams, banks


def plan_of(block, tiles, srams, banks):
    dbu = block.getDbUnitsPerMicron()

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    return Floorplan(size(tiles[0]), size(srams[(0, 0)]), size(banks[0]))


def main():
    if len(sys.argv) != 3:
        fail(USAGE)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    tiles, sites, banks = find_macros(block)
    plan = plan_of(block, tiles, sites, banks)
    die = block.getDieArea()
    if abs(die.xMax() / dbu - plan.die_w) > 0.01 or abs(die.yMax() / dbu - plan.die_h) > 0.01:
        fail(f"die is {die.xMax() / dbu} x {die.yMax() / dbu}, the plan wants {plan.die_w:.3f} x {plan.die_h:.3f}")

    # COLUMNS
    commands = []
    for index, tile in enumerate(tiles):
        x, y, _, _ = plan.tile(index)
        commands.append((tile, x, y, "R0"))
        for half in (0, 1):
            commands.append((sites[(index, half)], *plan.sram(index, half)))

    # STATE BANKS
    for index, bank in enumerate(banks):
        commands.append((bank, *plan.bank(index)))

    with open(sys.argv[2], "w") as out:
        for inst, x, y, orient in commands:
            out.write(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient}\n")
    print(f"place_macros: {len(commands)} macros written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
