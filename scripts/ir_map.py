import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

import klayout.db as kdb
import klayout.lay as klay
import numpy

# Ten equal steps from no drop to the limit, cool to hot, and one over it.
COLOURS = (0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4,
           0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834, 0xf3c63a)
OVER_COLOUR = 0x7a0403
BLACK = 0x000000
BLOCK_COLOUR = 0x505050
SOURCE_COLOUR = 0xd0d0d0
FONT = 2  # KLayout's scalable sans serif
CELLS_ACROSS = 200
VOLTAGE_COLUMNS = ("Instance", "X location", "Y location", "Voltage")
DROP_TEXT = re.compile(r"([0-9.eE+-]+) % \(at most ([0-9.eE+-]+)\), ([0-9.eE+-]+) mV at (\S+) \(\S+, \S+\)")


class MapError(Exception):
    pass


# INPUTS
def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        raise MapError(f"{path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise MapError(f"{path} is not JSON: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise MapError(f"{path} has no ir check")
    drops = {}
    for item in ir.get("items", []):
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not net:
            continue
        found = DROP_TEXT.fullmatch(item.get("text", ""))
        if not found:
            raise MapError(f"{path}: {item['name']} gives no drop: {item.get('text')}")
        drops[net.group(1)] = {"pct": float(found.group(1)), "limit_pct": float(found.group(2)),
                               "mv": float(found.group(3)), "instance": found.group(4), "status": item.get("status")}
    figures = ir.get("figures", {})
    if not drops or any(name not in figures for name in ("ir_drop_pct", "ir_drop_mv")):
        raise MapError(f"{path}: the ir check has no drop figures (status {ir.get('status')})")
    # Both figures are the worst over the nets, and every net has one supply.
    supply_mv = 100 * figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"]
    # A run of the ir check alone has no power check to name the workload.
    power = report["checks"].get("power", {})
    total = " ".join(item.get("text", "") for item in power.get("items", []) if item.get("name") == "total")
    run_name = re.search(r"on the run (\S+), mode \S+, corner (\S+)", total)
    workload = f"run {run_name.group(1)} at {run_name.group(2)}" if run_name else "workload not named in the report"
    feeds = {}
    for note in ir.get("notes", []):
        if note.startswith("static, with ideal supplies: "):
            for part in note.split(": ", 1)[1].split("; "):
                feeds[part.split()[0]] = part
    return drops, supply_mv, workload, feeds


def read_voltages(path):
    if not os.path.exists(path):
        raise MapError(f"{path} is missing")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or any(column not in header for column in VOLTAGE_COLUMNS):
            raise MapError(f"{path}: header {header} lacks one of {VOLTAGE_COLUMNS}")
        index = [header.index(column) for column in VOLTAGE_COLUMNS]
        for line, row in enumerate(rows, 2):
            if len(row) != len(header):
                raise MapError(f"{path} line {line}: {len(row)} fields, expected {len(header)}")
            try:
                x, y, volt = (float(row[column]) for column in index[1:])
            except ValueError:
                raise MapError(f"{path} line {line}: no number in {row}")
            names.append(row[index[0]].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not names:
        raise MapError(f"{path} has no rows")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise MapError(f"{path} is missing")
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    if not os.path.exists(path):
        raise MapError(f"{path} is missing")
    units, die, placed = None, None, []
    in_components = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) < 3 or parts[2] not in sizes:
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(parts))
                if not place:
                    raise MapError(f"{path}: {parts[1]} of {parts[2]} is not placed")
                placed.append((parts[1].replace("\\", ""), parts[2], int(place.group(1)), int(place.group(2)),
                               place.group(3)))
    if units is None or die is None or len(die) < 4:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    outline = (min(die[0::2]) / units, min(die[1::2]) / units, max(die[0::2]) / units, max(die[1::2]) / units)
    blocks = []
    for name, master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((name, master, x / units, y / units, x / units + width, y / units + height))
    missing = sorted(set(sizes) - {master for _, master, *_ in blocks})
    if missing:
        raise MapError(f"{path} places no {', '.join(missing)}")
    return outline, blocks


def read_sources(path):
    if not os.path.exists(path):
        raise MapError(f"{path} is missing")
    with open(path, "rb") as stream:
        table = tomllib.load(stream)
    sources = table.get("power", {}).get("sources")
    if not sources:
        raise MapError(f"{path} has no [power.sources]")
    return {net: [(float(x), float(y)) for _, x, y in points] for net, points in sources.items()}


# DRAWING
class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("IR")
        self.layers = []
        self.extent = kdb.DBox()

    def layer(self, colour, frame=None):
        index = self.layout.layer(len(self.layers), 0)
        self.layers.append((index, colour, colour if frame is None else frame))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
        self.extent += kdb.DBox(x0, y0, x1, y1)

    def frame(self, layer, x0, y0, x1, y1, width):
        outer = kdb.Region(kdb.DBox(x0, y0, x1, y1).to_itype(self.layout.dbu))
        inner = kdb.Region(kdb.DBox(x0 + width, y0 + width, x1 - width, y1 - width).to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(outer - inner)
        self.extent += kdb.DBox(x0, y0, x1, y1)

    def text(self, layer, string, x, y, height, centre=False):
        text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)), height, FONT)
        if centre:
            text.halign = kdb.HAlign.HAlignCenter
            text.valign = kdb.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)
        # A text has no box of its own, so its extent is estimated for the zoom.
        width = 0.9 * height * len(string)
        left = x - width / 2 if centre else x
        self.extent += kdb.DBox(left, y - height / 2, left + width, y + height)

    def save(self, path, width):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", str(FONT))
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, frame in self.layers:
            info = self.layout.get_info(index)
            node = klay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}"
            node.fill_color = colour
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        box = self.extent.enlarged(self.extent.width() * 0.02)
        view.zoom_box(box)
        view.save_image(path, width, int(width * box.height() / box.width()))


def draw(args, net, judged, outline, blocks, sources, feed, supply_mv, run_name, path):
    names, xs, ys, volts = read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv"))
    rail_mv = supply_mv if numpy.median(volts) * 1e3 > supply_mv / 2 else 0.0
    drop_mv = numpy.abs(volts * 1e3 - rail_mv)
    percent = 100 / supply_mv

    # Sign-off's worst instance must drop as much here, or this file is not
    # the one that it judged.
    where = [index for index, name in enumerate(names) if name == judged["instance"]]
    if not where:
        raise MapError(f"{net}: sign-off's worst instance {judged['instance']} has no row in the voltage file")
    own = drop_mv[where[0]] * percent
    if not math.isclose(own, judged["pct"], rel_tol=1e-3, abs_tol=1e-5):
        raise MapError(f"{net}: {judged['instance']} drops {own:.5f}% in the voltage file, sign-off reports "
                       f"{judged['pct']:.5f}%")

    x0, y0, x1, y1 = outline
    size = max(x1 - x0, y1 - y0)
    cell = size / CELLS_ACROSS
    columns = int(math.ceil((x1 - x0) / cell))
    rows = int(math.ceil((y1 - y0) / cell))
    grid = numpy.full((rows, columns), -1.0)
    ix = numpy.clip(((xs - x0) / cell).astype(int), 0, columns - 1)
    iy = numpy.clip(((ys - y0) / cell).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (iy, ix), drop_mv)
    scale_mv = judged["limit_pct"] / percent

    picture = Picture()
    steps = [picture.layer(colour) for colour in COLOURS] + [picture.layer(OVER_COLOUR)]
    blocks_layer = picture.layer(BLOCK_COLOUR)
    sources_layer = picture.layer(SOURCE_COLOUR, frame=BLACK)
    outline_layer = picture.layer(BLACK)
    text_layer = picture.layer(BLACK)

    # HEAT MAP
    # A grid cell shows the worst drop among the instances in it. Runs of one
    # colour along a row become one box.
    bins = numpy.where(grid < 0, -1, numpy.minimum((grid / scale_mv * len(COLOURS)).astype(int), len(COLOURS)))
    for row in range(rows):
        start = 0
        for column in range(1, columns + 1):
            if column < columns and bins[row, column] == bins[row, start]:
                continue
            if bins[row, start] >= 0:
                picture.box(steps[bins[row, start]], x0 + start * cell, y0 + row * cell,
                            x0 + column * cell, y0 + (row + 1) * cell)
            start = column

    # OUTLINES AND SOURCES
    line = size / 500
    label = size / 70
    picture.frame(outline_layer, x0, y0, x1, y1, line)
    block_drops = {}
    for name, master, bx0, by0, bx1, by1 in blocks:
        picture.frame(blocks_layer, bx0, by0, bx1, by1, line)
        if master != args.label_master:
            continue
        if name not in names:
            raise MapError(f"{net}: {name} has no row in the voltage file")
        block_drops[name] = drop_mv[names.index(name)]
        picture.text(text_layer, f"{block_drops[name]:.2f} mV", (bx0 + bx1) / 2, (by0 + by1) / 2, label, centre=True)
    dot = size / 400
    for sx, sy in sources.get(net, []):
        picture.box(sources_layer, sx - dot, sy - dot, sx + dot, sy + dot)
    worst = int(numpy.argmax(drop_mv))
    ring = size / 60
    picture.frame(outline_layer, xs[worst] - ring, ys[worst] - ring, xs[worst] + ring, ys[worst] + ring, line * 2)

    # LEGEND
    legend_x = x1 + size / 30
    swatch = (y1 - y0) / (len(COLOURS) + 4)
    for step, layer in enumerate(steps):
        low = scale_mv * step / len(COLOURS)
        high = scale_mv * (step + 1) / len(COLOURS)
        sy = y0 + step * swatch
        picture.box(layer, legend_x, sy, legend_x + swatch, sy + swatch * 0.9)
        words = (f"{low:.2f}-{high:.2f} mV  {low * percent:.2f}-{high * percent:.2f}%" if step < len(COLOURS)
                 else f"over {scale_mv:.2f} mV, the {judged['limit_pct']:g}% limit")
        picture.text(text_layer, words, legend_x + swatch * 1.3, sy + swatch * 0.2, swatch * 0.4)
    notes = ["black square: worst instance"]
    if sources.get(net):
        notes.append(f"grey dots: {len(sources[net])} {net} source points")
    if feed:
        notes.append(f"fed: {feed}")
    for index, note in enumerate(notes):
        picture.text(text_layer, note, legend_x, y0 + swatch * (len(COLOURS) + 1.4 + 0.8 * index), swatch * 0.4)

    # TITLE
    worst_pct = drop_mv[worst] * percent
    title = [
        f"{args.level} {net} static IR drop, {supply_mv / 1e3:.3f} V supply, {run_name}",
        f"worst {drop_mv[worst]:.2f} mV ({worst_pct:.3f}%) at {names[worst]}, "
        f"{worst_pct * args.power_scale:.3f}% at {args.power_scale:g} times the power",
    ]
    for index, string in enumerate(title):
        picture.text(text_layer, string, x0, y1 + size / 25 + (len(title) - 1 - index) * label * 1.6, label)

    picture.save(path, args.width)
    return {"net": net, "mv": drop_mv[worst], "pct": worst_pct, "instance": names[worst], "x": xs[worst],
            "y": ys[worst], "rows": len(names), "blocks": block_drops}


# STACK-UP
# A block's drop adds to the top's drop at the block's pins. The block level
# analysed one copy, so every copy is taken to drop as much inside.
def stack_up(args, results, percent, lines):
    if not os.path.exists(args.stack):
        raise MapError(f"{args.stack} is missing")
    with open(args.stack) as stream:
        block_text = stream.read()
    failed = False
    for result in results:
        net = result["net"]
        found = re.search(rf"^{net}: \d+ rows, worst \S+ mV \((\S+)%\)", block_text, re.M)
        if not found:
            raise MapError(f"{args.stack} has no worst drop for {net}")
        if not result["blocks"]:
            raise MapError(f"{net}: no {args.label_master} has a row at the top")
        inside = float(found.group(1))
        name, value = max(result["blocks"].items(), key=lambda entry: entry[1])
        through = value * percent + inside
        worst = max(through, result["pct"])
        scaled = worst * args.power_scale
        failed |= scaled > args.stack_limit_pct
        lines.append(f"{net} stack-up: {value * percent:.3f}% at {name} + {inside:.3f}% inside = {through:.3f}%; "
                     f"with the top's own cells {worst:.3f}%, {scaled:.3f}% at {args.power_scale:g} times the "
                     f"power, limit {args.stack_limit_pct:g}%")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder with an ir check")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the blocks to outline")
    parser.add_argument("--sources", help="TOML with [power.sources]")
    parser.add_argument("--label-master", help="blocks of this master get the top's drop at their pins")
    parser.add_argument("--power-scale", type=float, default=1.25)
    parser.add_argument("--stack", help="ir_maps.rpt of the block level")
    parser.add_argument("--stack-limit-pct", type=float, default=3.0)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lines = []
    failed = False
    try:
        drops, supply_mv, run_name, feeds = read_report(args.run)
        outline, blocks = read_def(os.path.join(args.run, "layout", "final.def"), read_lef_sizes(args.lef))
        sources = read_sources(args.sources) if args.sources else {}
        cell = max(outline[2] - outline[0], outline[3] - outline[1]) / CELLS_ACROSS
        lines.append(f"IR maps of {args.level}: sign-off's static drop of each instance (ir/NET.voltage.csv in "
                     f"{args.run}, {run_name}), worst per {cell:.2f} um cell")
        lines.append(f"supply {supply_mv / 1e3:.3f} V; drops scale by {args.power_scale:g} to the required power")
        results = []
        for net, judged in sorted(drops.items()):
            path = os.path.join(args.out, f"ir_{net}.png")
            result = draw(args, net, judged, outline, blocks, sources, feeds.get(net), supply_mv, run_name, path)
            results.append(result)
            lines.append(f"{net}: {result['rows']} rows, worst {result['mv']:.3f} mV ({result['pct']:.4f}%) at "
                         f"{result['instance']} ({result['x']:.2f}, {result['y']:.2f}); sign-off {judged['pct']:.4f}% "
                         f"at {judged['instance']}, limit {judged['limit_pct']:g}%, {judged['status']}; {path}")
            for name, value in sorted(result["blocks"].items()):
                lines.append(f"{net} at {name}: {value:.3f} mV ({value * 100 / supply_mv:.4f}%)")
            failed |= judged["status"] != "pass"
        if args.stack:
            failed |= stack_up(args, results, 100 / supply_mv, lines)
        lines.append("FAIL" if failed else "PASS")
    except MapError as error:
        lines.append(f"FAIL: {error}")
        failed = True

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(args.out, "ir_maps.rpt"), "w") as stream:
        stream.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
