import argparse
import re
import sys

import odb

SOUTH_PORTS = re.compile(r"^(instr_word|instr_run|core_clk|core_rst_n|scan_en|scan_in|scan_out)\b")
NORTH_PORTS = re.compile(r"^(spill_|state_|write_collision)")
CENTRE_PORTS = re.compile(r"^(core_clk|core_rst_n|instr_run|scan_en|scan_in|scan_out)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
GUIDED = {
    "slice": re.compile(r"^g_slice\\\[(\d+)\\\]\.u_(slice|state_file)/"),
    "lookahead": re.compile(r"^g_group\\\[(\d+)\\\]\.u_lookahead/"),
    "crossbar": re.compile(r"^u_crossbar/"),
}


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


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def box_of(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None, None
    boxes = pins[0].getBoxes()
    return boxes[0], boxes[0].getTechLayer().getName() if boxes else None


def check_utilization(block, settings, check):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    low, high = (float(value) for value in settings["TILE_UTILIZATION_BAND"].split())
    utilization = 100 * area / core_area
    print(f"utilization {utilization:.1f}% of {core_area:.0f} um2, band {low:.0f} to {high:.0f}%")
    check.expect(low <= utilization <= high, f"utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}%")


def check_keepouts(block, settings, check):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    margin = round(float(settings["TILE_MARGIN"]) * dbu)
    row = block.getRows()[0].getSite().getHeight()
    site = block.getRows()[0].getSite().getWidth()
    for side, gap, step in (
        ("west", core.xMin() - die.xMin(), site),
        ("east", die.xMax() - core.xMax(), site),
        ("south", core.yMin() - die.yMin(), row),
        ("north", die.yMax() - core.yMax(), row),
    ):
        check.expect(abs(gap - margin) <= step,
                     f"{side} core margin {gap / dbu:.3f} um, not {margin / dbu:.3f} um")

    outside = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            outside += 1
    check.expect(outside == 0, f"{outside} instances outside the core")

    # Guided groups must still stand in their regions after legalisation.
    regions = {region.getName(): region.getBoundaries()[0] for region in block.getRegions()}
    members = {}
    for inst in block.getInsts():
        name = inst.getName()
        for kind, pattern in GUIDED.items():
            match = pattern.match(name)
            if match:
                key = f"{kind}_{match.group(1)}" if kind != "crossbar" else "crossbar"
                members.setdefault(key, []).append(inst)
    expected = [f"slice_{index}" for index in range(16)] + ["crossbar"]
    slack = round(1.0 * dbu)
    for key in expected:
        if not check.expect(key in regions and key in members, f"no region or no cells for {key}"):
            continue
        region = regions[key]
        inside = 0
        for inst in members[key]:
            location = inst.getLocation()
            if (region.xMin() - slack <= location[0] <= region.xMax() + slack
                    and region.yMin() - slack <= location[1] <= region.yMax() + slack):
                inside += 1
        share = inside / len(members[key])
        check.expect(share >= 0.9, f"only {share:.0%} of {key} within 1 um of its region")

    # Each lookahead stands in the middle of its group: its cells centre on
    # the free column between the group's fourth and fifth slice. Its carry
    # nodes may sit beside the slices that feed them.
    for group in (0, 1):
        key = f"lookahead_{group}"
        west = regions.get(f"slice_{8 * group + 3}")
        east = regions.get(f"slice_{8 * group + 4}")
        if not check.expect(west and east and key in members, f"no column or no cells for {key}"):
            continue
        centre = sum(inst.getLocation()[0] for inst in members[key]) / len(members[key])
        check.expect(west.xMin() <= centre <= east.xMax(),
                     f"{key} centres at {centre / dbu:.1f} um, outside slices {8 * group + 3} and {8 * group + 4}")


def check_pins(block, check):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    regions = {region.getName(): region.getBoundaries()[0] for region in block.getRegions()}
    # The tile field takes the inner thirds of the fields of slices 7 and 8.
    if not check.expect("slice_7" in regions and "slice_8" in regions, "no regions for slices 7 and 8"):
        return
    slice_7, slice_8 = regions["slice_7"], regions["slice_8"]
    centre_span = (slice_7.xMax() - (slice_7.xMax() - slice_7.xMin()) / 3,
                   slice_8.xMin() + (slice_8.xMax() - slice_8.xMin()) / 3)
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = box_of(bterm)
        if not check.expect(box is not None, f"port {name} has no pin"):
            continue
        count += 1
        if SOUTH_PORTS.match(name):
            check.expect(box.yMin() == die.yMin(), f"port {name} is not on the south edge")
        elif NORTH_PORTS.match(name):
            check.expect(box.yMax() == die.yMax(), f"port {name} is not on the north edge")
        else:
            check.expect(False, f"port {name} has no side in the plan")
        if name.startswith("instr_word") or NORTH_PORTS.match(name):
            check.expect(layer == "M5", f"port {name} is on {layer}, not M5")
        if CENTRE_PORTS.match(name):
            offset = abs((box.xMin() + box.xMax()) / 2 - centre)
            check.expect(offset <= 0.1 * die.dx(), f"port {name} is {offset / dbu:.1f} um from the centre")
        match = re.match(r"^instr_word\[(\d+)\]$", name)
        if match:
            bit = int(match.group(1))
            middle = (box.xMin() + box.xMax()) / 2
            if 240 <= bit <= 271:
                west, east = centre_span
                key = "the centre"
            else:
                key = f"slice_{bit // 30 if bit < 240 else (bit - 32) // 30}"
                if not check.expect(key in regions, f"no region {key} for {name}"):
                    continue
                west, east = regions[key].xMin(), regions[key].xMax()
            check.expect(west <= middle <= east, f"port {name} is not under {key}")
    print(f"pins checked: {count}")


def check_layers(block, settings, check):
    top = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(layer_rank(top) <= layer_rank("M6"), f"MAX_ROUTING_LAYER is {top!r}, above M6 or unset")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                check.expect(layer_rank(layer) <= layer_rank("M6"), f"pin {bterm.getName()} on {layer}")
    supply_pins = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is None:
                    layer = box.getTechVia().getTopLayer() if box.getTechVia() else None
                if layer is not None:
                    check.expect(layer_rank(layer.getName()) <= layer_rank("M6"),
                                 f"supply wire of {net.getName()} on {layer.getName()}")
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        supply_pins.add((net.getName(), box.getTechLayer().getName()))
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    check.expect(layer_rank(layer.getName()) <= layer_rank("M6"),
                                 f"wire of {net.getName()} on {layer.getName()}")
    for net in ("VDD", "VSS"):
        check.expect((net, "M6") in supply_pins, f"{net} has no M6 pin")


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net):
    # Scan inputs reached from a net through buffers and inverters.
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
            master = inst.getMaster().getName()
            pin = term.getMTerm().getName()
            if pin == "SI":
                found.append(inst)
            elif master.startswith(("BUF", "INV")) and pin == "A":
                output = inst.findITerm("Y")
                pending.append(output.getNet())
    return found, ends


def check_chains(block, settings, check):
    chains = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_CHAIN_MAX"])
    # Timing repair may size a scan flop up, so any SDF cell counts.
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    check.expect(not plain, f"{len(plain)} plain flops left, for example {plain[:3]}")
    on_chain = set()
    lengths = []
    for index in range(chains):
        start = block.findBTerm(f"scan_in[{index}]")
        if not check.expect(start is not None and start.getNet() is not None, f"scan_in[{index}] is not connected"):
            continue
        loads, ends = scan_loads(start.getNet())
        flops = []
        roots = set()
        while True:
            if not check.expect(len(loads) <= 1, f"chain {index} forks after {len(flops)} flops"):
                break
            if not loads:
                check.expect(f"scan_out[{index}]" in ends,
                             f"chain {index} ends after {len(flops)} flops on {ends or 'nothing'}, not scan_out[{index}]")
                break
            flop = loads[0]
            name = flop.getName()
            if not check.expect(name not in on_chain, f"flop {name} is on two chains or a loop"):
                break
            check.expect(name in scan_flops, f"chain {index} passes {name}, not a scan flop")
            check.expect("sync" not in name, f"chain {index} passes the synchronizer flop {name}")
            on_chain.add(name)
            flops.append(flop)
            roots.add(clock_root(flop.findITerm("CLK")))
            loads, ends = scan_loads(flop.findITerm("QN").getNet())
        lengths.append(len(flops))
        check.expect(len(flops) <= limit, f"chain {index} holds {len(flops)} flops, over {limit}")
        if flops:
            check.expect(len(roots) == 1 and None not in roots, f"chain {index} has clocks {sorted(map(str, roots))}")
    missing = scan_flops - on_chain
    check.expect(not missing, f"{len(missing)} scan flops on no chain, for example {sorted(missing)[:3]}")
    print(f"chains: {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for key in ("MAX_ROUTING_LAYER", "TILE_MARGIN", "TILE_UTILIZATION_BAND", "SCAN_CHAINS", "SCAN_CHAIN_MAX"):
        if key not in settings:
            sys.exit(f"check_floorplan: setting {key} not found in {args.settings}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: no design in {args.odb}")
    block = db.getChip().getBlock()

    check = Checker()
    check_utilization(block, settings, check)
    check_keepouts(block, settings, check)
    check_pins(block, check)
    check_layers(block, settings, check)
    check_chains(block, settings, check)

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} findings")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
