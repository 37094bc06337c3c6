import argparse
import os
import re

import klayout.db as kdb
import klayout.lay as klay

# Layer colours: supply straps and pins on top, cells as outlines.
STYLE = {
    "OUTLINE": (0xb0b0b0, 1),
    "M1": (0x6b8ec7, 1),
    "M2": (0x5fae7b, 1),
    "M5": (0x3b6fd8, 1),
    "M6": (0xd8483b, 1),
    "M5.PIN": (0xf2c230, 0),
    "M6.PIN": (0xf2c230, 0),
    "REGIONS": (0x222222, 1),
    "CELLS": (0xc8c8c8, 1),
}

# Guided groups, each drawn as a filled box per instance.
GROUPS = [
    ("slice_even", re.compile(r"^g_slice\\?\[(\d*[02468])\\?\]\.u_"), 0x2f7fd0),
    ("slice_odd", re.compile(r"^g_slice\\?\[(\d*[13579])\\?\]\.u_"), 0x75b8f0),
    ("lookahead", re.compile(r"^g_group"), 0xe0451f),
    ("crossbar", re.compile(r"^u_crossbar/"), 0x2da44e),
    ("instruction", re.compile(r"^(slice|tile)_instr"), 0x9b4fd0),
    ("ports", re.compile(r"^(spill_out|state_req|write_collision|response)"), 0xe8a317),
]


def read_layout(def_file, lef_files):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.produce_cell_outlines = True
    # The cells' LEF abstracts stand in for their GDS.
    config.macro_resolution_mode = 1
    config.produce_regions = True
    config.instance_property_name = "name"
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    layout = kdb.Layout()
    layout.read(def_file, options)
    return layout


# The picture is a flat copy: the die, regions, pins and supply straps of the
# top cell, a box for every instance, and the guided groups filled.
def flatten(layout):
    picture = kdb.Layout()
    picture.dbu = layout.dbu
    top = picture.create_cell(layout.top_cell().name)
    source = layout.top_cell()
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in STYLE:
            layers[info.name] = picture.layer(info)
            top.shapes(layers[info.name]).insert(source.shapes(index))
    cells = picture.layer(kdb.LayerInfo(999, 0, "CELLS"))
    groups = {name: picture.layer(kdb.LayerInfo(1000 + index, 0, name))
              for index, (name, _, _) in enumerate(GROUPS)}
    for inst in source.each_inst():
        name = inst.property("name")
        if not name:
            continue
        top.shapes(cells).insert(inst.bbox())
        for group, pattern, _ in GROUPS:
            if pattern.match(name):
                top.shapes(groups[group]).insert(inst.bbox())
                break
    return picture


def add_layer(view, source, colour, dither):
    node = klay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)


def render(view, layout, path, shown, width):
    sources = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        sources[info.name] = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
    view.clear_layers()
    for name in shown:
        if name not in sources:
            continue
        if name in STYLE:
            colour, dither = STYLE[name]
        else:
            colour, dither = next(colour for group, _, colour in GROUPS if group == name), 0
        add_layer(view, sources[name], colour, dither)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(path, width, height)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(args.def_file))[0]
    layout = flatten(read_layout(args.def_file, args.lef))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")

    render(view, layout, os.path.join(args.out, f"{stem}_groups.png"),
           ["OUTLINE", "CELLS"] + [name for name, _, _ in GROUPS] + ["M5.PIN", "REGIONS"], args.width)
    render(view, layout, os.path.join(args.out, f"{stem}_power.png"),
           ["OUTLINE", "CELLS", "M5", "M6", "M5.PIN", "M6.PIN"], args.width)
    render(view, layout, os.path.join(args.out, f"{stem}_small.png"),
           ["OUTLINE"] + [name for name, _, _ in GROUPS] + ["M5.PIN"], 600)


if __name__ == "__main__":
    main()
