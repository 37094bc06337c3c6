#!/usr/bin/env python3
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from place_macros import find_macros, plan_of  # noqa: E402
from spa_cluster_floorplan import INNER_CHANNEL, SRAM_GAP, TILE_CHANNEL  # noqa: E402

SOUTH_PORTS = re.compile(r"^(link_|core_clk|core_rst_n|sched_start|scan_)")
EAST_PORTS = re.compile(r"^spill_east_")
WEST_PORTS = re.compile(r"^spill_west_")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_TOP = "M7"
TOLERANCE = 0.5  # um, for the snapping that place_macro does
GUIDED = re.compile(r"^u_spill/destination\\\[(\d+)\\\]\.u_register/")
CHAIN_MAX = 1000


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL {message}")
        return condition


def rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def microns(block, box):
    dbu = block.getDbUnitsPerMicron()
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def check_outline(block, plan, check):
    _, _, width, height = microns(block, block.getDieArea())
    print(f"outline {width:.3f} x {height:.3f} um")
    check.expect(abs(width / height - 2.0) < 0.01, f"outline {width:.1f} x {height:.1f} um is not 2:1")
    check.expect(abs(width - plan.die_w) < 0.01 and abs(height - plan.die_h) < 0.01,
                 f"outline differs from the plan's {plan.die_w:.3f} x {plan.die_h:.3f} um")


def check_macros(block, tiles, srams, banks, check):
    boxes = {}
    for index, tile in enumerate(tiles):
        check.expect(tile.getOrient() == "R0", f"tile {index} is {tile.getOrient()}, not R0")
        check.expect(tile.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"tile {index} is {tile.getPlacementStatus()}, not fixed")
        boxes[index] = microns(block, tile.getBBox())

    for index in range(1, len(tiles)):
        channel = boxes[index][0] - boxes[index - 1][2]
        check.expect(0 < channel <= TILE_CHANNEL, f"channel between tiles {index - 1} and {index} is {channel:.2f} um")
        check.expect(abs(boxes[index][1] - boxes[0][1]) < 0.01, f"tile {index} is out of the row")

    for index, tile_box in boxes.items():
        west = srams[(index, 0)]
        east = srams[(index, 1)]
        check.expect(west.getOrient() == "R180", f"column {index} west SRAM is {west.getOrient()}, not R180")
        check.expect(east.getOrient() == "MX", f"column {index} east SRAM is {east.getOrient()}, not MX")
        west_box = microns(block, west.getBBox())
        east_box = microns(block, east.getBBox())
        inner = east_box[0] - west_box[2]
        check.expect(abs(inner - INNER_CHANNEL) < TOLERANCE, f"column {index} inner channel is {inner:.2f} um")
        for name, box in (("west", west_box), ("east", east_box)):
            gap = tile_box[1] - box[3]
            check.expect(abs(gap - SRAM_GAP) < TOLERANCE, f"column {index} {name} SRAM is {gap:.2f} um below its tile")
        centre = (west_box[0] + east_box[2]) / 2
        tile_centre = (tile_box[0] + tile_box[2]) / 2
        check.expect(abs(centre - tile_centre) < TOLERANCE, f"column {index} SRAM pair is off the tile's centre")

    spine = boxes[0][3]
    for index, bank in enumerate(banks):
        expected = "MY" if index < 2 else "R0"
        check.expect(bank.getOrient() == expected, f"bank {index} is {bank.getOrient()}, not {expected}")
        check.expect(microns(block, bank.getBBox())[1] > spine, f"bank {index} is not in the spine")

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                         f"macro {inst.getName()} is {inst.getPlacementStatus()}")


def check_pins(block, check):
    die = block.getDieArea()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not check.expect(pins and pins[0].getBoxes(), f"port {name} has no pin"):
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        count += 1
        if SOUTH_PORTS.match(name):
            check.expect(box.yMin() == die.yMin() and layer == "M5", f"port {name} is not on the south edge on M5")
        elif EAST_PORTS.match(name):
            check.expect(box.xMax() == die.xMax() and layer == "M4", f"port {name} is not on the east edge on M4")
        elif WEST_PORTS.match(name):
            check.expect(box.xMin() == die.xMin() and layer == "M4", f"port {name} is not on the west edge on M4")
        else:
            check.expect(False, f"port {name} has no side in the plan")
    print(f"pins checked: {count}")


def check_layers(block, settings, check):
    top = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(top == SIGNAL_TOP, f"MAX_ROUTING_LAYER is {top!r}, not {SIGNAL_TOP}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        if not supply:
            check.expect(not net.getSWires(), f"signal net {net.getName()} has special wires")
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None:
                check.expect(rank(layer.getName()) <= rank(SIGNAL_TOP), f"wire of {net.getName()} on {layer.getName()}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if check.expect(net is not None, f"no supply net {name}"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        layers.add(box.getTechLayer().getName())
        check.expect({"M7", "M8", "M9"} <= layers, f"{name} straps on {sorted(layers)}, not up to M9")


def check_guides(block, tiles, check):
    # The destination register of each tile must still stand above it after
    # legalisation.
    dbu = block.getDbUnitsPerMicron()
    members = {}
    for inst in block.getInsts():
        match = GUIDED.match(inst.getName())
        if match:
            members.setdefault(int(match.group(1)), []).append(inst)
    for index, tile in enumerate(tiles):
        cells = members.get(index, [])
        if not check.expect(cells, f"no cells of the destination register of tile {index}"):
            continue
        box = tile.getBBox()
        above = sum(1 for inst in cells
                    if box.xMin() - dbu <= inst.getLocation()[0] <= box.xMax() + dbu
                    and inst.getLocation()[1] >= box.yMax())
        share = above / len(cells)
        check.expect(share >= 0.9, f"only {share:.0%} of the destination register of tile {index} is above it")


def scan_loads(net):
    found = []
    ends = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ends += [bterm.getName() for bterm in current.getBTerms()]
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            pin = term.getMTerm().getName()
            if pin == "SI" or inst.getMaster().isBlock():
                found.append(term)
            elif inst.getMaster().getName().startswith(("BUF", "INV")) and pin == "A":
                pending.append(inst.findITerm("Y").getNet())
    return found, ends


def check_chains(block, check):
    # Chains 0 to 39 pass through the tiles, 40 to 47 run through the top's
    # own flops.
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    check.expect(not plain, f"{len(plain)} plain flops left, for example {plain[:3]}")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    on_chain = set()
    lengths = []
    for index in range(48):
        start = block.findBTerm(f"scan_in[{index}]")
        if not check.expect(start is not None and start.getNet() is not None, f"scan_in[{index}] is not connected"):
            continue
        loads, ends = scan_loads(start.getNet())
        if index < 40:
            tile_pin = f"scan_in[{index % 5}]"
            check.expect(len(loads) == 1 and loads[0].getMTerm().getName() == tile_pin,
                         f"scan_in[{index}] does not reach {tile_pin} of tile {index // 5}")
            continue
        flops = 0
        while True:
            if not check.expect(len(loads) <= 1, f"chain {index} forks after {flops} flops"):
                break
            if not loads:
                check.expect(f"scan_out[{index}]" in ends, f"chain {index} ends after {flops} flops, not at scan_out[{index}]")
                break
            inst = loads[0].getInst()
            if not check.expect(inst.getName() not in on_chain, f"flop {inst.getName()} is on two chains"):
                break
            on_chain.add(inst.getName())
            flops += 1
            loads, ends = scan_loads(inst.findITerm("QN").getNet())
        lengths.append(flops)
        check.expect(flops <= CHAIN_MAX, f"chain {index} holds {flops} flops, over {CHAIN_MAX}")
    missing = scan_flops - on_chain
    check.expect(not missing, f"{len(missing)} scan flops on no chain, for example {sorted(missing)[:3]}")
    print(f"top chains: {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"spa_cluster_check_floorplan: no design in {args.odb}")
    block = db.getChip().getBlock()

    tiles, srams, banks = find_macros(block)
    plan = plan_of(block, tiles, srams, banks)

    check = Checker()
    check_outline(block, plan, check)
    check_macros(block, tiles, srams, banks, check)
    check_pins(block, check)
    check_layers(block, settings, check)
    check_guides(block, tiles, check)
    check_chains(block, check)

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} findings")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
