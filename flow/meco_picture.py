#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

from unit_picture import ORIENTATIONS, PHYSICAL, ROTATED, read_def, read_lefs

LAYER_COLOURS = {"M1": "#999999", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd"}


def routes(path, names):
    # wire segments of the named nets, as (layer, x1, y1, x2, y2)
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.S | re.M).group(1)
    segments = []
    for entry in re.split(r"\n(?=    - )", section.strip("\n")):
        if entry.split()[1].replace("\\", "") not in names:
            continue
        for statement in re.split(r"(?:\+ ROUTED|NEW) ", entry)[1:]:
            layer = statement.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0])
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    segments.append((layer, x, y, nx, ny))
                x, y = nx, ny
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="file of the change's net names")
    parser.add_argument("--map", required=True, help="the change's table of spare cells")
    parser.add_argument("--window", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--resolution", type=float, default=0.1, help="um per pixel")
    args = parser.parse_args()

    sizes, _ = read_lefs(args.lef)
    um, die, components, _, _ = read_def(args.def_file)
    used = set(re.findall(r"^\s+(spare_g\d+_\w+)\s+\{", open(args.map).read(), re.M))
    names = set(open(args.nets).read().split())

    layout = db.Layout()
    layout.dbu = 1.0 / um
    top = layout.create_cell("meco")
    cell_layer = layout.layer(1, 0)
    spare_layer = layout.layer(2, 0)
    used_layer = layout.layer(3, 0)
    macro_layer = layout.layer(4, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYER_COLOURS)}
    text_layer = layout.layer(30, 0)

    # cells, with the spare cells apart
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + round(width * um), y + round(height * um))
        if not master.endswith(("_R", "_L", "_SL")):
            layer = macro_layer
        elif name in used:
            layer = used_layer
        elif name.startswith("spare_g"):
            layer = spare_layer
        else:
            layer = cell_layer
        top.shapes(layer).insert(box)

    # wiring of the change
    for layer, x1, y1, x2, y2 in routes(args.def_file, names):
        if layer in wire_layers:
            top.shapes(wire_layers[layer]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], round(0.12 * um)))

    x1, y1, x2, y2 = args.window
    legend = [("spare cells used", used_layer), ("spare cells left", spare_layer)] + \
        [(f"{layer} of the change", wire_layers[layer]) for layer in LAYER_COLOURS]
    text_x = round((x2 + 3) * um)
    text_y = round((y2 - 4) * um)
    top.shapes(text_layer).insert(db.Text(args.title, db.Trans(text_x, text_y)))
    for label, layer in legend:
        text_y -= round(6 * um)
        top.shapes(layer).insert(db.Box(text_x, text_y - round(1.5 * um), text_x + round(3 * um), text_y + round(1.5 * um)))
        top.shapes(text_layer).insert(db.Text(label, db.Trans(text_x + round(5 * um), text_y)))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "3")

    def show(layer, fill, frame=None, dither=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill.lstrip("#"), 16) | 0xff000000
        node.frame_color = int((frame or fill).lstrip("#"), 16) | 0xff000000
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    show(cell_layer, "#e4e4e4", "#cccccc")
    show(macro_layer, "#f2f2f2", "#606060")
    show(spare_layer, "#6baed6")
    show(used_layer, "#d62728")
    for layer, colour in LAYER_COLOURS.items():
        show(wire_layers[layer], colour)
    show(text_layer, "#000000")
    view.max_hier()

    area = db.DBox(x1, y1, x2 + 50, y2)
    width = round(area.width() / args.resolution)
    height = round(area.height() / args.resolution)
    view.save_image_with_options(args.out, width, height, 0, 1, 0, area, False)
    print(f"wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
