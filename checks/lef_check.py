import argparse
import re
import sys
from collections import Counter

TOP_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def list_table(lines):
    rows = []
    for line in lines:
        row = re.match(r"\s+\* - ?(.*)$", line)
        cell = re.match(r"\s+- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif rows and line.strip() and not line[0].isspace():
            break
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows and line.strip():
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}".strip()
    return rows


def section(text, title):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        if lines[index] == title and re.fullmatch(r"-+", lines[index + 1]):
            body = []
            for line, underline in zip(lines[index + 2:], lines[index + 3:] + [""]):
                if re.fullmatch(r"-{3,}", underline) and line.strip():
                    break
                body.append(line)
            return body
    sys.exit(f"no section {title}")


# On the write address, write data and read address channels of AXI4-Lite
# the master drives all but ready, and on the response channels the slave.
def axi_ports(prefix, description):
    address = re.search(r"(\d+)-bit address", description)
    data = re.search(r"(\d+)-bit data", description)
    listed = re.search(r"with (.*)$", description)
    if not (address and data and listed):
        sys.exit(f"unread AXI4-Lite row: {description}")
    names = re.split(r",\s*|\s+and\s+", listed.group(1).strip())
    ports = {}
    for name in names:
        channel = re.match(r"(aw|ar|w|b|r)", name).group(1)
        if name.endswith("addr"):
            width = int(address.group(1))
        elif name in ("wdata", "rdata"):
            width = int(data.group(1))
        elif name == "wstrb":
            width = int(data.group(1)) // 8
        elif name.endswith("resp"):
            width = 2
        else:
            width = 1
        from_master = (channel in ("aw", "w", "ar")) != name.endswith("ready")
        ports[prefix + name] = (width, "INPUT" if from_master else "OUTPUT")
    return ports


def interface_ports(path):
    rows = list_table(section(open(path).read(), "Ports"))[1:]
    ports = {}
    for row in rows:
        if len(row) != 5:
            sys.exit(f"unread port row: {row}")
        names, direction, widths, _, description = row
        if names.endswith("*"):
            ports.update(axi_ports(names[:-1], description))
            continue
        names = [name.strip() for name in names.split(",")]
        widths = [int(width) for width in widths.split(",")]
        if len(widths) != len(names):
            sys.exit(f"unread port row: {row}")
        for name, width in zip(names, widths):
            if direction:
                ports[name] = (width, {"in": "INPUT", "out": "OUTPUT"}[direction])
            elif name.startswith("rx_") and "tx_" + name[3:] in ports:
                ports[name] = (width, ports["tx_" + name[3:]][1])
            else:
                sys.exit(f"no direction for {name}")
    bits = {}
    for name, (width, direction) in ports.items():
        for index in range(width):
            bits[name if width == 1 else f"{name}[{index}]"] = direction
    return bits


def tcl_numbers(paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set (\w+) (-?[\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def edge_groups(path):
    groups = {}
    for line in open(path):
        match = re.match(r"\s*place_edge_pins (north|south|east) (.*)$", line)
        if match:
            for pattern in re.findall(r"port_bits ([\w*]+)|\[concat (\w+)", match.group(2)):
                groups[next(name for name in pattern if name)] = match.group(1)
    if not groups:
        sys.exit(f"no north or south pins placed in {path}")
    return groups


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and not obstruction:
            pin["shapes"].append((layer, *map(float, words[1:5])))
    if size is None or not pins:
        sys.exit(f"no macro read from {path}")
    return size, pins


def via_layers(tech_lef, def_path):
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["VIA"]:
            name = words[1]
            layers[name] = set()
        elif name and words[:1] == ["LAYER"]:
            layers[name].add(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    section = False
    for line in open(def_path):
        if line.startswith("VIAS "):
            section = True
        elif line.startswith("END VIAS"):
            break
        elif section:
            match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                layers[match.group(1)] = set(match.groups()[1:])
    return layers


# Signal nets must keep below M8, and only the supplies' special nets may
# use M8 and M9.
def top_layer_users(def_path, vias):
    users = Counter()
    part = None
    net = None
    for line in open(def_path):
        if line.startswith("SPECIALNETS "):
            part = "special"
        elif line.startswith("NETS "):
            part = "signal"
        elif line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            part = None
        elif part:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            words = line.split()
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] in TOP_LAYERS:
                    users[(part, net)] += 1
                elif word in vias and vias[word] & TOP_LAYERS:
                    users[(part, net)] += 1
    return users


def main():
    parser = argparse.ArgumentParser(description="Check the abstract's pins against the port table and the floorplan.")
    parser.add_argument("lef")
    parser.add_argument("--interface", required=True, help="document with the port table")
    parser.add_argument("--floorplan", required=True, help="floorplan script")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--bank-lef", required=True, help="LEF of the frame bank macro")
    parser.add_argument("--def", dest="def_file", required=True, help="layout the abstract was written from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    expected = interface_ports(arguments.interface)
    (width, height), pins = read_lef(arguments.lef)
    failures = []
    lines = [f"abstract {arguments.lef}: {width} x {height} um, {len(pins)} pins"]

    # names, count and direction
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(expected) - set(signals)):
        failures.append(f"port {name} of the port table has no pin")
    for name in sorted(set(signals) - set(expected)):
        failures.append(f"pin {name} is not in the port table")
    for name in sorted(set(expected) & set(signals)):
        if signals[name]["direction"] != expected[name]:
            failures.append(f"pin {name} is {signals[name]['direction']}, the port table has {expected[name]}")
    lines.append(f"signal pins {len(signals)}, ports in the table {len(expected)}")

    # edge and layer
    # West pins within 1 um of the receive bank column go on M6 over the
    # banks, as the floorplan places them, and the other west pins on M4.
    values = tcl_numbers([arguments.settings, arguments.floorplan])
    bank_height = None
    for line in open(arguments.bank_lef):
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match:
            bank_height = float(match.group(2))
    if bank_height is None:
        sys.exit(f"no SIZE in {arguments.bank_lef}")
    frames_y0 = values["core_margin"] + values["band_south"]
    grid = values["macro_grid"]
    column_y0 = round((frames_y0 + (values["band_frames"] - 4 * bank_height) / 2.0) / grid) * grid
    column_y1 = column_y0 + 4 * bank_height
    groups = edge_groups(arguments.floorplan)
    lines.append(f"west bank column {column_y0:.2f} to {column_y1:.2f} um, pins within 1 um of it on M6")

    tally = Counter()
    for name, pin in sorted(signals.items()):
        edges = set()
        layers = {shape[0] for shape in pin["shapes"]}
        for _, x0, y0, x1, y1 in pin["shapes"]:
            if x0 <= 0.0:
                edges.add("west")
            if x1 >= width:
                edges.add("east")
            if y0 <= 0.0:
                edges.add("south")
            if y1 >= height:
                edges.add("north")
        side = next((edge for pattern, edge in groups.items()
                     if (name.startswith(pattern[:-1]) if pattern.endswith("*") else name == pattern)), "west")
        if side == "west":
            centres = [(y0 + y1) / 2.0 for _, _, y0, _, y1 in pin["shapes"]]
            beside = centres and all(column_y0 - 1.0 <= y <= column_y1 + 1.0 for y in centres)
            layer = "M6" if beside else "M4"
        else:
            layer = "M5"
        if edges != {side}:
            failures.append(f"pin {name} is on {', '.join(sorted(edges)) or 'no edge'}, the floorplan puts it {side}")
        if layers != {layer}:
            failures.append(f"pin {name} is on {', '.join(sorted(layers))}, the floorplan gives {layer}")
        tally[(side, layer)] += 1
    for (side, layer), count in sorted(tally.items()):
        lines.append(f"  {side:<6} {layer}  {count:4d}")

    # supplies on the top layers
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"no {use.lower()} pin {name}")
        elif not {shape[0] for shape in pin["shapes"]} & TOP_LAYERS:
            failures.append(f"{name} has no shape on M8 or M9")
    for name, pin in sorted(pins.items()):
        top = {shape[0] for shape in pin["shapes"]} & TOP_LAYERS
        if top and name not in SUPPLIES:
            failures.append(f"pin {name} reaches {', '.join(sorted(top))}")
    users = top_layer_users(arguments.def_file, via_layers(arguments.tech_lef, arguments.def_file))
    for (part, net), count in sorted(users.items()):
        if part == "signal" or net not in SUPPLIES:
            failures.append(f"{part} net {net} has {count} wire or via shapes on M8 or M9")
    supplies_seen = sorted(net for part, net in users if part == "special")
    lines.append(f"nets on M8 and M9 in {arguments.def_file}: {', '.join(f'{part} {net}' for part, net in sorted(users)) or 'none'}")
    if supplies_seen != sorted(SUPPLIES):
        failures.append(f"the supplies on M8 and M9 are {', '.join(supplies_seen) or 'none'}")

    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    if not failures:
        lines.append("pass  every port of the table has its pin on the floorplan's edge and layer, and only VDD and VSS reach M8 and M9")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
