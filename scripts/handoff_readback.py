import argparse
import gzip
import os
import re
import sys

import klayout.db as db

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("output", "rise"): "cell_rise", ("output", "fall"): "cell_fall"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


class ReadbackError(Exception):
    pass


def read_text(path):
    if not os.path.exists(path):
        raise ReadbackError(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# LEF ABSTRACT
def read_lef(path, name):
    tokens = re.sub(r"#[^\n]*", "", read_text(path)).replace(";", " ; ").split()
    macro = {"origin": (0.0, 0.0), "foreign": None, "size": None, "pins": {}}
    stack = []
    inside = False
    pin = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            kind = stack.pop() if stack else None
            index += 1 if kind in ("PORT", "OBS") else 2
            inside &= kind != "MACRO"
            continue
        if token in ("MACRO", "PIN"):
            stack.append(token)
            if token == "MACRO":
                inside = tokens[index + 1] == name
            elif inside:
                pin = macro["pins"].setdefault(tokens[index + 1], {"direction": None, "use": None, "shapes": []})
            index += 2
            continue
        if token in ("PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS"):
            stack.append(token)
            layer = None
            index += 1
            continue

        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        where = stack[-1] if stack else None
        if not inside or not words:
            continue
        if where == "MACRO" and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif where == "MACRO" and words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif where == "MACRO" and words[0] == "FOREIGN":
            macro["foreign"] = words[1]
        elif where == "PIN" and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif where == "PORT":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = words[3:] if words[1] == "MASK" else words[1:]
                numbers = [float(value) for value in values]
                if (words[0] == "RECT" and len(numbers) != 4) or len(numbers) % 2:
                    raise ReadbackError(f"{path}: '{' '.join(words)}' is not a shape")
                pin["shapes"].append((layer, numbers))
            elif words[0] != "CLASS":
                raise ReadbackError(f"{path}: '{' '.join(words)}' in a pin port is not read")
    if macro["size"] is None:
        raise ReadbackError(f"{path} has no MACRO {name} with a SIZE")
    return macro


def lef_polygon(numbers, dbu):
    points = [db.Point(round(x / dbu), round(y / dbu)) for x, y in zip(numbers[0::2], numbers[1::2])]
    if len(points) == 2:
        return db.Polygon(db.Box(points[0], points[1]))
    return db.Polygon(points)


# GDS
def read_layer_map(path):
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", read_text(path))
    if not entries:
        raise ReadbackError(f"{path} has no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_gds(path, layers, lef_layers, cell_name):
    if not os.path.exists(path):
        raise ReadbackError(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell_name)
    if top is None:
        raise ReadbackError(f"{path} has no cell {cell_name} (top cells: "
                            f"{', '.join(cell.name for cell in layout.top_cells())})")

    def shapes(name):
        if name not in layers:
            return []
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(top.shapes(index).each())

    outline = [shape.polygon.bbox() for name in ("DIEAREA", "BOUNDARY") for shape in shapes(name)
               if not shape.is_text()]
    pins = {}
    labels = {}
    for layer in lef_layers:
        if f"{layer}.PIN" not in layers:
            raise ReadbackError(f"the layer map has no pin layer for {layer}")
        pins[layer] = [shape.polygon for shape in shapes(f"{layer}.PIN") if not shape.is_text()]
        labels[layer] = [(shape.text_string, shape.text_pos) for name in (f"{layer}.PIN", f"{layer}.LABEL")
                         for shape in shapes(name) if shape.is_text()]
    return {"dbu": layout.dbu, "bbox": top.bbox(), "outline": outline, "pins": pins, "labels": labels}


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def check_geometry(lef, gds, lines):
    dbu = gds["dbu"]
    problems = {}
    general = []

    # OUTLINE
    width, height = lef["size"]
    origin_x, origin_y = lef["origin"]
    lef_box = db.Box(round(-origin_x / dbu), round(-origin_y / dbu),
                     round((width - origin_x) / dbu), round((height - origin_y) / dbu))
    lines.append(f"outline: LEF {width:g} x {height:g} um, {box_text(lef_box, dbu)}")
    if not gds["outline"]:
        general.append("the GDS has no die area or boundary shape")
    for box in gds["outline"]:
        lines.append(f"outline: GDS die area {box_text(box, dbu)}")
        if box != lef_box:
            general.append(f"the GDS die area {box_text(box, dbu)} differs from the LEF outline")
    lines.append(f"outline: GDS geometry {box_text(gds['bbox'], dbu)}")
    if not lef_box.contains(gds["bbox"].p1) or not lef_box.contains(gds["bbox"].p2):
        general.append(f"the GDS geometry {box_text(gds['bbox'], dbu)} reaches outside the LEF outline")

    # PIN SHAPES
    claimed = set()
    lef_shapes = {}
    for name, pin in sorted(lef["pins"].items()):
        for layer, numbers in pin["shapes"]:
            polygon = lef_polygon(numbers, dbu)
            lef_shapes.setdefault((name, layer), []).append(polygon)
            if not lef_box.contains(polygon.bbox().p1) or not lef_box.contains(polygon.bbox().p2):
                problems.setdefault(name, []).append(f"LEF {layer} shape {box_text(polygon.bbox(), dbu)} lies "
                                                     f"outside the outline")
            equal = [index for index, shape in enumerate(gds["pins"][layer]) if shape == polygon]
            if not equal:
                problems.setdefault(name, []).append(f"LEF {layer} shape {box_text(polygon.bbox(), dbu)} has no "
                                                     f"equal GDS pin shape")
                continue
            claimed.update((layer, index) for index in equal)
            for index in equal:
                others = sorted({text for text, point in gds["labels"][layer]
                                 if text != name and gds["pins"][layer][index].inside(point)})
                if others:
                    problems.setdefault(name, []).append(f"its {layer} shape {box_text(polygon.bbox(), dbu)} "
                                                         f"carries the GDS label {', '.join(others)}")

    # LABELS
    labelled = set()
    for layer, texts in gds["labels"].items():
        for text, point in texts:
            labelled.add(text)
            where = f"({point.x * dbu:.3f}, {point.y * dbu:.3f})"
            if text not in lef["pins"]:
                problems.setdefault(text, []).append(f"GDS label on {layer} at {where}, but the LEF has no such pin")
            elif not any(polygon.inside(point) for polygon in lef_shapes.get((text, layer), [])):
                problems.setdefault(text, []).append(f"GDS label on {layer} at {where} lies on none of the LEF "
                                                     f"pin's shapes")
    for name in lef["pins"]:
        if name not in labelled:
            problems.setdefault(name, []).append("no GDS label")
    for layer, polygons in gds["pins"].items():
        for index, polygon in enumerate(polygons):
            if (layer, index) in claimed:
                continue
            names = sorted({text for text, point in gds["labels"][layer] if polygon.inside(point)})
            message = f"GDS {layer} pin shape {box_text(polygon.bbox(), dbu)} has no equal LEF shape"
            for name in names:
                problems.setdefault(name, []).append(message)
            if not names:
                general.append(f"unlabelled {message}")

    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    pin_shapes = sum(len(polygons) for polygons in gds["pins"].values())
    lines.append(f"pins: {len(lef['pins'])} in the LEF with {shapes} shapes on "
                 f"{', '.join(sorted(gds['pins']))}; {pin_shapes} GDS pin shapes and "
                 f"{sum(len(texts) for texts in gds['labels'].values())} labels on those layers")
    return problems, general


# LIBERTY
def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                node["attrs"][name] = value.strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    node["complex"].setdefault(name, []).append(values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ReadbackError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        return node

    root = group("file", [])
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise ReadbackError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def liberty_pins(node):
    for child in node["groups"]:
        if child["kind"] in ("pin", "pg_pin"):
            for name in child["args"]:
                yield name, child
        elif child["kind"] in ("bus", "bundle"):
            yield from liberty_pins(child)


def read_liberty(path, cell_name):
    library = parse_liberty(path)
    found = re.fullmatch(r"(\d+(?:\.\d+)?)(ps|ns)", library["attrs"].get("time_unit", ""))
    if not found:
        raise ReadbackError(f"{path}: time_unit '{library['attrs'].get('time_unit')}' is not read")
    time_ps = float(found.group(1)) * (1000.0 if found.group(2) == "ns" else 1.0)
    load = library["complex"].get("capacitive_load_unit", [["1", "ff"]])[0]
    cap_ff = float(load[0]) * {"ff": 1.0, "pf": 1000.0}.get(load[1].lower(), float("nan"))
    templates = {node["args"][0]: node for node in library["groups"] if node["kind"] == "lu_table_template"}
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["args"] == [cell_name]]
    if len(cells) != 1:
        raise ReadbackError(f"{path} has no cell {cell_name}")
    pins = dict(liberty_pins(cells[0]))
    return {"name": library["args"][0], "pins": pins, "time_ps": time_ps, "cap_ff": cap_ff, "templates": templates}


def numbers(rows):
    return [float(value) for row in rows for value in row.split(",") if value.strip()]


def arc_value(liberty, pin_name, check, edge, clock, load_ff):
    pin = liberty["pins"].get(pin_name)
    if pin is None:
        raise ReadbackError(f"the model has no pin {pin_name}")
    arcs = [node for node in pin["groups"] if node["kind"] == "timing"
            and node["attrs"].get("related_pin") == clock and node["attrs"].get("timing_type") == CHECK_TYPES[check]]
    if len(arcs) != 1:
        return None
    tables = [node for node in arcs[0]["groups"] if node["kind"] == TABLES[check, edge]]
    if len(tables) != 1:
        return None
    table = tables[0]
    values = numbers(table["complex"]["values"][0])
    if table["args"] == ["scalar"]:
        return values[0] * liberty["time_ps"]
    index = table["complex"].get("index_1") or liberty["templates"][table["args"][0]]["complex"].get("index_1")
    variable = liberty["templates"].get(table["args"][0], {"attrs": {}})["attrs"].get("variable_1")
    if check != "output" or variable != "total_output_net_capacitance" or "index_2" in table["complex"]:
        raise ReadbackError(f"{pin_name}: a {TABLES[check, edge]} table over {variable} is not read")
    loads = [value * liberty["cap_ff"] for value in numbers(index[0])]
    if len(loads) != len(values):
        raise ReadbackError(f"{pin_name}: {len(values)} values for {len(loads)} loads")

    # Linear between the two nearest points, and beyond the ends along the
    # end segment, as the timing tools read the table.
    right = min(max(1, sum(1 for value in loads if value <= load_ff)), len(loads) - 1)
    left = right - 1
    slope = (values[right] - values[left]) / (loads[right] - loads[left])
    return (values[left] + slope * (load_ff - loads[left])) * liberty["time_ps"]


def check_pin_lists(lef, liberty, problems, lines):
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    for name, pin in sorted(lef["pins"].items()):
        model = liberty["pins"].get(name)
        if name in supplies:
            continue
        if model is None:
            problems.setdefault(name, []).append("no pin in the timing model")
        elif LEF_DIRECTIONS.get(pin["direction"]) != model["attrs"].get("direction"):
            problems.setdefault(name, []).append(f"LEF direction {pin['direction']}, model direction "
                                                 f"{model['attrs'].get('direction')}")
    for name in sorted(set(liberty["pins"]) - set(lef["pins"])):
        problems.setdefault(name, []).append("in the timing model but not in the LEF")
    for name in supplies:
        model = liberty["pins"].get(name)
        kind = "absent" if model is None else f"{model['kind']} with direction {model['attrs'].get('direction')}"
        lines.append(f"supply pin {name}: LEF {lef['pins'][name]['use']}, in the model {kind}")


# SESSION PATHS
def read_paths(path):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end of paths":
        raise ReadbackError(f"{path} is incomplete")
    arcs = {}
    missing = []
    for line in lines[1:-1]:
        fields = line.split()
        if fields[0] == "none":
            missing.append((fields[1], fields[2], fields[3]))
        elif fields[0] in ("setup", "hold"):
            check, port, edge, clock, value = fields[:5]
            arcs[check, port, edge, clock] = {"value": float(value), "where": " ".join(fields[5:])}
        elif fields[0] == "output":
            check, port, edge, clock, value, external, total = fields
            arcs[check, port, edge, clock] = {"value": float(value), "external": float(external),
                                              "total": float(total)}
        else:
            raise ReadbackError(f"{path}: '{line}' is not read")
    return lines[0], arcs, missing


def check_timing(args, liberty, lines, problems):
    header, arcs, missing = read_paths(args.paths)
    signoff = read_paths(args.signoff_paths)[1] if args.signoff_paths else {}
    lines.append(f"session: {header}")
    lines.append(f"timing model {liberty['name']} against the session, within {args.tolerance_ps:g} ps or "
                 f"{args.tolerance_pct:g}% of the model's figure, whichever is larger")
    if signoff:
        lines.append("signoff_ps is the same arc in the sign-off conditions (the functional SDC with its driving "
                     "cells and OCV derates), printed only")
    lines.append(f"{'arc':<7} {'port':<26} {'edge':<5} {'clock':<9} {'load_ff':>8} {'model_ps':>9} "
                 f"{'session_ps':>10} {'diff_ps':>8} {'signoff_ps':>10}  endpoint")
    for check, port, edge in missing:
        problems.setdefault(port, []).append(f"the session finds no {check} path for a {edge} edge")
    for (check, port, edge, clock), found in sorted(arcs.items(), key=lambda item: (item[0][1], item[0][0])):
        load = None
        if check == "output":
            pin = liberty["pins"].get(port)
            capacitance = float(pin["attrs"].get("capacitance", "nan")) * liberty["cap_ff"] if pin else float("nan")
            load = found["external"] + capacitance
            if edge == "rise":
                lines.append(f"{'':<7} {port}: the model's pin capacitance {capacitance:.4f} fF, the session's "
                             f"net less its load {found['total'] - found['external']:.4f} fF")
        model = arc_value(liberty, port, check, edge, clock, load)
        other = signoff.get((check, port, edge, clock))
        load_text = f"{load:.3f}" if load is not None else "-"
        signoff_text = f"{other['value']:.3f}" if other else "-"
        if model is None:
            problems.setdefault(port, []).append(f"the model has no {CHECK_TYPES[check]} {edge} arc related to "
                                                 f"{clock}")
            lines.append(f"{check:<7} {port:<26} {edge:<5} {clock:<9} {load_text:>8} {'-':>9} "
                         f"{found['value']:>10.3f} {'-':>8} {signoff_text:>10}  {found.get('where', '')}")
            continue
        difference = found["value"] - model
        lines.append(f"{check:<7} {port:<26} {edge:<5} {clock:<9} {load_text:>8} {model:>9.3f} "
                     f"{found['value']:>10.3f} {difference:>8.3f} {signoff_text:>10}  {found.get('where', '')}")
        if abs(difference) > max(args.tolerance_ps, abs(model) * args.tolerance_pct / 100):
            problems.setdefault(port, []).append(f"{check} {edge} from {clock}: model {model:.3f} ps, session "
                                                 f"{found['value']:.3f} ps")

    # Every arc that the model has for a named port must be in the session.
    for port in sorted({key[1] for key in arcs} | {entry[1] for entry in missing}):
        pin = liberty["pins"].get(port, {"groups": []})
        for node in pin["groups"]:
            if node["kind"] != "timing" or node["attrs"].get("timing_type") not in CHECK_TYPES.values():
                continue
            check = {value: key for key, value in CHECK_TYPES.items()}[node["attrs"]["timing_type"]]
            for edge in ("rise", "fall"):
                if (check, port, edge, node["attrs"].get("related_pin")) not in arcs:
                    problems.setdefault(port, []).append(f"the model's {node['attrs']['timing_type']} {edge} arc "
                                                         f"related to {node['attrs'].get('related_pin')} has no "
                                                         f"path in the session")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="cell name of the views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--lib", help="timing model at SS")
    parser.add_argument("--paths", help="arcs from flow/spa_cluster/handoff_readback.tcl in the model's conditions")
    parser.add_argument("--signoff-paths", help="the same arcs in the sign-off conditions, printed alongside")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Hand-off readback of {args.level}: {args.lef}, {args.gds}"
             + (f", {args.lib}" if args.lib else "")]
    problems = {}
    general = []
    try:
        if bool(args.lib) != bool(args.paths):
            raise ReadbackError("--lib and --paths go together")
        lef = read_lef(args.lef, args.level)
        layers = read_layer_map(args.layer_map)
        lef_layers = sorted({layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]})
        gds = read_gds(args.gds, layers, lef_layers, lef["foreign"] or args.level)
        found, general = check_geometry(lef, gds, lines)
        problems.update(found)
        if args.lib:
            liberty = read_liberty(args.lib, args.level)
            lines.append(f"timing model: {len(liberty['pins'])} pins")
            check_pin_lists(lef, liberty, problems, lines)
            check_timing(args, liberty, lines, problems)
        else:
            lines.append("timing model not read")
    except ReadbackError as error:
        general.append(str(error))

    for message in general:
        lines.append(f"FAIL {message}")
    for name, messages in sorted(problems.items()):
        lines.append(f"FAIL pin {name}: {'; '.join(messages)}")
    failed = bool(general or problems)
    lines.append("FAIL" if failed else "PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
