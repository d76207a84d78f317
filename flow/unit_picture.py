#!/usr/bin/env python3
import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

# units by instance prefix, first match wins
UNITS = [
    ("stream ports", "tx_stream, rx_stream", "#1f77b4", ["tx_stream.", "rx_stream."]),
    ("capture", "frame_capture", "#17becf", ["frame_capture."]),
    ("crossbars", "fft.read_crossbar, write_crossbar", "#ff7f0e",
     ["fft.read_crossbar.", "fft.write_crossbar."]),
    ("engine", "fft (address, twiddle, butterfly)", "#d62728", ["fft."]),
    ("cross-spectrum lanes", "cross_spectrum", "#2ca02c", ["cross_spectrum."]),
    ("normalize", "normalizer", "#bcbd22", ["normalizer."]),
    ("peak", "peak_search", "#9467bd", ["peak_search."]),
    ("fine", "fine_estimate", "#e377c2", ["fine_estimate."]),
    ("register file", "registers", "#8c564b", ["registers."]),
    ("control and result", "sequencer, read_window, est_data", "#222222",
     ["sequencer.", "read_window.", "est_data", "est_valid"]),
    ("bank read registers", "frame[0..1].store, accumulator", "#5b7fa6",
     ["frame[0].store.", "frame[1].store.", "accumulator."]),
    ("clocks and resets", "clock tree, gates, synchronizers", "#b3b3b3",
     ["clkbuf_", "macro_clock_", "gate_drive_", "cfg_clk_delay_", "core_reset.", "cfg_reset.",
      "fft_gate.", "xspec_gate.", "normalize_gate.", "peak_gate.", "fine_gate."]),
]
REST = len(UNITS) - 1

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ROTATED = ("E", "W", "FE", "FW")
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}

MACRO_FILL = "#e8e8e8"
MACRO_FRAME = "#404040"

# pin groups: label lines, port name pattern, whether the pins are spread along the edge
PIN_GROUPS = [
    (["tx stream"], r"tx_", False),
    (["rx stream"], r"rx_", False),
    (["result"], r"est_", False),
    (["AXI4-Lite, irq", "cfg_clk, cfg_rst_n"], r"s_axil_|irq$|cfg_clk$|cfg_rst_n$", False),
    (["clk, rst_n", "scan_en"], r"clk$|rst_n$|scan_en$", False),
    (["timestamp"], r"timestamp", False),
    (["scan_in, scan_out", "(16 chains)"], r"scan_in|scan_out", True),
]


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


def read_def(path):
    units = die = None
    declared = {}
    components = {}
    pins = {}
    nets = []
    section = None
    statement = []
    pin_name = pin_shape = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = db.Box(*[int(n) for n in re.findall(r"-?\d+", line)[:4]])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue

        if section == "COMPONENTS":
            statement.append(line)
            if ";" in line:
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(statement))
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                statement = []

        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1].replace("\\", "")
            match = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                pin_shape = db.Box(*[int(n) for n in match.groups()])
            match = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and pin_shape:
                x, y, orient = match.groups()
                place = db.Trans(ORIENTATIONS[orient], int(x), int(y))
                pins[pin_name] = pin_shape.transformed(place)
                pin_shape = None

        elif section == "NETS":
            # the connections end at the first '+' of a net, routing follows
            if words[0] == "-":
                statement = [line]
            elif statement:
                statement.append(line)
            if statement and ("+" in line or ";" in line):
                head = " ".join(statement).split("+")[0].split(";")[0]
                nets.append([(inst.replace("\\", ""), term)
                             for inst, term in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
                statement = []

    # a truncated file would leave buffers without the unit they drive
    found = {"COMPONENTS": len(components), "PINS": len(pins), "NETS": len(nets)}
    if section or found != declared:
        raise SystemExit(f"error: {path} is incomplete, read {found} of {declared}")
    return units, die, components, pins, nets


def classify(name):
    for index, (_, _, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def resolve(unit, unresolved, neighbours):
    # repeat so that chains of buffers take the unit at their far end
    changed = True
    while changed and unresolved:
        changed = False
        settled = {}
        for name in unresolved:
            votes = collections.Counter(unit[other] for other in neighbours.get(name, ())
                                        if other in unit and unit[other] != REST)
            if votes:
                # ties go to the unit listed first, so that the picture does not depend on hashing
                settled[name] = max(votes, key=lambda index: (votes[index], -index))
        for name, index in settled.items():
            unit[name] = index
            unresolved.discard(name)
            changed = True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    um, die, components, pins, nets = read_def(args.def_file)
    if not components or not nets or die is None or um is None:
        raise SystemExit(f"error: no placement or nets read from {args.def_file}")

    cells = {name: value for name, value in components.items() if not PHYSICAL.match(value[0])}
    macros = {name: value for name, value in cells.items()
              if not value[0].endswith(("_R", "_L", "_SL"))}
    for name in macros:
        del cells[name]
    missing = {value[0] for value in list(cells.values()) + list(macros.values())} - set(sizes)
    if missing:
        raise SystemExit(f"error: no LEF size for {sorted(missing)[:5]}")

    # cells of the flow and of the top level take the unit they drive
    unit = {}
    unresolved = set()
    for name in cells:
        index = classify(name)
        if index is None:
            unresolved.add(name)
        else:
            unit[name] = index
    sinks = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    for connections in nets:
        driving = [inst for inst, term in connections
                   if inst in cells and term in outputs[cells[inst][0]]]
        for driver in driving:
            for inst, term in connections:
                if inst != driver and inst in cells:
                    sinks[driver].add(inst)
                    drivers[inst].add(driver)
    by_sink = len(unresolved)
    resolve(unit, unresolved, sinks)
    by_sink -= len(unresolved)
    by_driver = len(unresolved)
    resolve(unit, unresolved, drivers)
    by_driver -= len(unresolved)
    for name in unresolved:
        unit[name] = REST
    print(f"cells {len(cells)}, macros {len(macros)}, by driven unit {by_sink}, "
          f"by driving unit {by_driver}, left grey {len(unresolved)}")
    counts = collections.Counter(unit.values())
    for index, (label, _, _, _) in enumerate(UNITS):
        print(f"{counts[index]:7d}  {label}")
    empty = [label for index, (label, _, _, _) in enumerate(UNITS) if not counts[index]]
    if empty:
        raise SystemExit(f"error: no cells match {', '.join(empty)}")

    # geometry in DEF units
    layout = db.Layout()
    layout.dbu = 1 / um
    top = layout.create_cell("picture")
    unit_layers = [layout.layer(index + 10, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(2, 0)
    outline_layer = layout.layer(1, 0)
    pin_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)

    for name, (master, x, y, orient) in cells.items():
        width, height = (round(size * um) for size in sizes[master])
        if orient in ROTATED:
            width, height = height, width
        top.shapes(unit_layers[unit[name]]).insert(db.Box(x, y, x + width, y + height))

    label_size = 4.0

    def text(string, x, y, size=label_size, rotate=False, halign=db.HAlign.HAlignLeft,
             valign=db.VAlign.VAlignBottom):
        place = db.Trans(db.Trans.R90 if rotate else db.Trans.R0, round(x), round(y))
        label = db.Text(string, place)
        label.size = round(size * um)
        label.font = 2
        label.halign = halign
        label.valign = valign
        top.shapes(text_layer).insert(label)

    banks = collections.Counter()
    for name, (master, x, y, orient) in sorted(macros.items(), key=lambda item: item[1][2]):
        width, height = (round(size * um) for size in sizes[master])
        box = db.Box(x, y, x + width, y + height)
        top.shapes(macro_layer).insert(box)
        center = box.center()
        if name.startswith("frame["):
            frame = name[6]
            label = ("tx" if frame == "0" else "rx") + f" bank {banks[frame]}"
            banks[frame] += 1
        else:
            label = name.split(".")[0]
        text(label, center.x, center.y, rotate=True, halign=db.HAlign.HAlignCenter,
             valign=db.VAlign.VAlignCenter)

    corners = [db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
               db.Point(die.right, die.top), db.Point(die.left, die.top)]
    top.shapes(outline_layer).insert(db.Path(corners + corners[:1], round(0.3 * um)))

    # pin groups, marked outside the edge they sit on
    tick = 2 * um
    mark = round(0.06 * um)
    bar = round(0.4 * um)
    for lines, pattern, spread in PIN_GROUPS:
        boxes = [box for name, box in pins.items() if re.match(pattern, name)]
        if not boxes:
            raise SystemExit(f"error: no pins for group {lines[0]}")
        span = db.Box()
        for box in boxes:
            span += box

        if span.left <= die.left:
            for box in boxes:
                y = box.center().y
                top.shapes(pin_layer).insert(db.Box(die.left - tick, y - mark, die.left, y + mark))
            if spread:
                y = span.top - label_size * um
            else:
                top.shapes(pin_layer).insert(
                    db.Box(die.left - tick - bar, span.bottom, die.left - tick, span.top))
                y = span.center().y + (len(lines) - 1) * label_size * um * 0.65
            for line in lines:
                text(line, die.left - 2 * tick, y, halign=db.HAlign.HAlignRight,
                     valign=db.VAlign.VAlignCenter)
                y -= label_size * um * 1.3
            continue

        north = span.top >= die.top
        side = 1 if north else -1
        edge = die.top if north else die.bottom
        for box in boxes:
            x = box.center().x
            top.shapes(pin_layer).insert(db.Box(x - mark, edge, x + mark, edge + side * tick))
        top.shapes(pin_layer).insert(
            db.Box(span.left, edge + side * tick, span.right, edge + side * (tick + bar)))
        text(lines[0], span.center().x, edge + side * 2 * tick, halign=db.HAlign.HAlignCenter,
             valign=db.VAlign.VAlignBottom if north else db.VAlign.VAlignTop)

    # legend beside the east edge
    legend_x = die.right + 8 * um
    legend_y = die.top
    swatch = 3.5 * um
    if args.title:
        text(args.title, legend_x, legend_y, size=4.0, valign=db.VAlign.VAlignTop)
        legend_y -= 12 * um
    entries = [(layer, label, detail) for layer, (label, detail, _, _) in zip(unit_layers, UNITS)]
    entries.append((macro_layer, "macros", "tx frame[0], rx frame[1]"))
    for layer, label, detail in entries:
        top.shapes(layer).insert(db.Box(legend_x, legend_y - swatch, legend_x + swatch, legend_y))
        text(label, legend_x + swatch + 1.5 * um, legend_y - swatch / 2, size=3.6,
             valign=db.VAlign.VAlignCenter)
        text(detail, legend_x + swatch + 1.5 * um, legend_y - swatch - 1.5 * um, size=2.8,
             valign=db.VAlign.VAlignTop)
        legend_y -= 13 * um
    for line in ("Flow buffers and top-level cells are", "coloured by the unit they drive, or",
                 "by their driver where they drive a pin."):
        text(line, legend_x, legend_y, size=2.8, valign=db.VAlign.VAlignTop)
        legend_y -= 4 * um

    # render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")

    def show(layer, fill, frame=None):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill.lstrip("#"), 16) | 0xff000000
        node.frame_color = int((frame or fill).lstrip("#"), 16) | 0xff000000
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    show(macro_layer, MACRO_FILL, MACRO_FRAME)
    for layer, (_, _, colour, _) in zip(unit_layers, UNITS):
        show(layer, colour)
    show(outline_layer, "#000000")
    show(pin_layer, "#000000")
    show(text_layer, "#000000")
    view.max_hier()

    # room for the west labels and the legend
    area = db.DBox(die.left / um - 66, die.bottom / um - 14,
                   die.right / um + 106, die.top / um + 14)
    width = round(area.width() / args.resolution)
    height = round(area.height() / args.resolution)
    view.save_image_with_options(args.out, width, height, 0, 1, 0, area, False)
    print(f"wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
