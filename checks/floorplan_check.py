import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

PORT_SIDES = [
    ("tx_*", "south"),
    ("rx_*", "north"),
    ("est_*", "north"),
    ("s_axil_*", "west"),
    ("timestamp*", "west"),
    ("irq", "west"),
    ("clk", "west"),
    ("cfg_clk", "west"),
    ("rst_n", "west"),
    ("cfg_rst_n", "west"),
    ("scan_*", "west"),
]


def read_settings(path):
    script = f"source {path}\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    section = None
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in box.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))
    for statement in re.split(r";\s*\n", text):
        lines = statement.strip().splitlines()
        while lines and lines[0].startswith("END "):
            lines.pop(0)
            section = None
        statement = "\n".join(lines).strip()
        header = re.match(r"(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) \d+", statement)
        if header:
            section = header.group(1)
            statement = statement[header.end():].strip()
        if not statement.startswith("- "):
            continue
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, status, int(x), int(y), orient)
            else:
                name, master = statement.split()[1:3]
                design["components"][name] = (master, "UNPLACED", 0, 0, "N")
        elif section == "PINS":
            name = statement.split()[1]
            if "+ SPECIAL" in statement:
                design.setdefault("supply_pins", []).extend(re.findall(r"\+ LAYER (\S+)", statement))
                continue
            kind = re.search(r"\+ DIRECTION (\S+)", statement).group(1)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if place:
                design["pins"][name] = (kind, layer.group(1), int(place.group(1)), int(place.group(2)))
            else:
                design["pins"][name] = (kind, None, None, None)
        elif section == "NETS":
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        elif section == "BLOCKAGES" and "PLACEMENT" in statement:
            corners = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT")[1])]
            design["blockages"].append(tuple(corners[:4]))
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def core_box(design):
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + 270
    return x0, y0, x1, y1


def utilization(design, masters):
    x0, y0, x1, y1 = core_box(design)
    area = 0.0
    for master, *_ in design["components"].values():
        width, height = masters[master]["size"]
        area += width * height
    dbu = design["dbu"]
    return area / ((x1 - x0) / dbu * (y1 - y0) / dbu)


def check_outline(check, design, masters, settings):
    dbu = design["dbu"]
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    ratio = height / width
    check.expect(abs(ratio - float(settings["aspect_ratio"])) < 0.02,
                 f"outline {width:.3f} x {height:.3f} um, {ratio:.3f}:1 tall")
    target = float(settings["target_utilization"])
    start = utilization(design, masters)
    check.expect(abs(start - target) < 0.01,
                 f"utilization at floorplan {100 * start:.2f} % against {100 * target:.0f} %")


def macro_boxes(design, masters):
    boxes = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if masters[master]["class"].startswith("BLOCK"):
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, status, orient, x, y, x + round(width * design["dbu"]), y + round(height * design["dbu"]))
    return boxes


def check_macros(check, design, masters, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design)
    boxes = macro_boxes(design, masters)
    frames_y0 = y0 + float(settings["band_south"]) * dbu
    frames_y1 = frames_y0 + float(settings["band_frames"]) * dbu
    accumulator_y1 = frames_y1 + float(settings["band_accumulator"]) * dbu
    banks = {"transmit": 0, "receive": 0}
    for name, (master, status, orient, left, bottom, right, top) in sorted(boxes.items()):
        check.expect(status == "FIXED" and x0 <= left and right <= x1 and y0 <= bottom and top <= y1,
                     f"{name} fixed inside the core")
        if master == settings["bank_master"]:
            receive = fnmatch_name(name, settings["receive_frame_pattern"])
            banks["receive" if receive else "transmit"] += 1
            if receive:
                legal = orient == "FN" and left == x0
                where = "on the west edge, pins east"
            else:
                legal = orient == "N" and right == x1
                where = "on the east edge, pins west"
            check.expect(legal and frames_y0 <= bottom and top <= frames_y1, f"{name} {orient} {where}, in the frames band")
        else:
            legal = orient == "N" and right == x1 and frames_y1 <= bottom and top <= accumulator_y1
            check.expect(legal, f"{name} {orient} on the east edge, pins west, in the accumulator band")
    check.expect(banks == {"transmit": 4, "receive": 4} and len(boxes) == 9, f"nine macros {banks}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = boxes[first][3:]
            b = boxes[second][3:]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                check.expect(False, f"{first} overlaps {second}")


def fnmatch_name(name, pattern):
    pattern = pattern.replace("\\[", "[[]").replace("\\]", "]")
    return fnmatch.fnmatchcase(name.replace("\\", ""), pattern)


def check_keepouts(check, design, masters, settings):
    halo = round(float(settings["macro_halo"]) * design["dbu"])
    boxes = macro_boxes(design, masters)
    intruders = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if name in boxes:
            continue
        width, height = masters[master]["size"]
        right = x + round(width * design["dbu"])
        top = y + round(height * design["dbu"])
        for box in boxes.values():
            left, bottom, box_right, box_top = box[3:]
            if x < box_right + halo and left - halo < right and y < box_top + halo and bottom - halo < top:
                intruders += 1
    check.expect(intruders == 0, f"no cell within the {settings['macro_halo']} um halo of a macro ({intruders})")
    check.expect(len(design["blockages"]) == len(boxes), f"a pin channel blockage for each macro ({len(design['blockages'])})")


def check_pins(check, design, settings, limits):
    die = design["die"]
    layers = settings["signal_layers"].split("-")
    lowest, highest = int(layers[0][1:]), int(layers[1][1:])
    top = int(limits["routing"]["top_layer"][1:])
    check.expect(highest <= top, f"signal layers {settings['signal_layers']} end at or below {limits['routing']['top_layer']}")
    clock_top = int(settings["clock_layers"].split("-")[1][1:])
    check.expect(clock_top <= top, f"clock layers {settings['clock_layers']} end at or below {limits['routing']['top_layer']}")
    supply = set(design.get("supply_pins", []))
    check.expect(supply == {limits["routing"]["top_supply_layer"]}, f"supply pins on {sorted(supply)}")
    wrong = []
    for name, (kind, layer, x, y) in sorted(design["pins"].items()):
        base = name.split("[")[0]
        side = next((side for pattern, side in PORT_SIDES if fnmatch.fnmatchcase(base, pattern)), None)
        if layer is None:
            wrong.append(f"{name} unplaced")
            continue
        actual = None
        margin = 200
        if x - die[0] < margin:
            actual = "west"
        elif die[2] - x < margin:
            actual = "east"
        elif y - die[1] < margin:
            actual = "south"
        elif die[3] - y < margin:
            actual = "north"
        number = int(layer[1:])
        if side != actual or not lowest <= number <= highest:
            wrong.append(f"{name} {actual} {layer}")
    check.expect(not wrong, f"{len(design['pins'])} signal pins on their edges and layers {wrong[:5]}")


def check_chains(check, design, masters, settings):
    owners = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            owners[(instance, pin)].append(net)
    nets_of = {key: value[0] for key, value in owners.items()}

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if design["pins"][pin][0] == "INPUT" else "INPUT"
        return masters[design["components"][instance][0]]["pins"].get(pin, "INPUT")

    def buffer_pins(instance):
        pins = masters[design["components"][instance][0]]["pins"]
        inputs = [pin for pin, kind in pins.items() if kind == "INPUT"]
        outputs = [pin for pin, kind in pins.items() if kind == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None, None

    def loads(net):
        found = []
        for instance, pin in design["nets"].get(net, []):
            if direction(instance, pin) != "INPUT":
                continue
            if instance == "PIN" or pin == "SI":
                found.append((instance, pin))
                continue
            source, output = buffer_pins(instance)
            if pin == source and (instance, output) in nets_of:
                found.extend(loads(nets_of[(instance, output)]))
        return found

    clock_cache = {}

    def clock_of(net):
        if net in clock_cache:
            return clock_cache[net]
        clock_cache[net] = None
        for instance, pin in design["nets"].get(net, []):
            if direction(instance, pin) != "OUTPUT":
                continue
            if instance == "PIN":
                clock_cache[net] = pin
                continue
            pins = masters[design["components"][instance][0]]["pins"]
            source = "CLK" if "CLK" in pins else buffer_pins(instance)[0]
            if source and (instance, source) in nets_of:
                clock_cache[net] = clock_of(nets_of[(instance, source)])
        return clock_cache[net]

    domains = list(settings["scan_domains"].split())[0::2]
    counts = [int(value) for value in settings["scan_domains"].split()[1::2]]
    expected = [domain for domain, count in zip(domains, counts) for _ in range(count)]
    limit = int(settings["scan_max_length"])
    # Spare scan flops (spare_*) stand off the chains with every input tied.
    spares = {name for name, value in design["components"].items()
              if value[0].startswith("SDFH") and name.startswith("spare_")}
    scan_flops = {name for name, value in design["components"].items()
                  if value[0].startswith("SDFH")} - spares
    stitched = set()
    for chain, domain in enumerate(expected):
        start = nets_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        ending = None
        net = start
        while net:
            nexts = loads(net)
            flop = [item for item in nexts if item[0] != "PIN" and item[0] not in stitched]
            ports = [item[1] for item in nexts if item[0] == "PIN"]
            if ports:
                ending = ports[0]
            if not flop or len(flops) > 2 * limit:
                break
            name = flop[0][0]
            flops.append(name)
            stitched.add(name)
            net = nets_of.get((name, "QN"))
        clocks = {clock_of(nets_of.get((name, "CLK"))) for name in flops}
        legal = ending == f"scan_out[{chain}]" and 0 < len(flops) <= limit and clocks == {domain}
        check.expect(legal, f"chain {chain:2d} {len(flops):4d} flops on {sorted(map(str, clocks))}, ends at {ending}")
    unstitched = scan_flops - stitched
    check.expect(not unstitched, f"every scan flop on a chain ({len(unstitched)} left over)")

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if direction(instance, pin) != "OUTPUT":
                continue
            source, output = (None, None) if instance == "PIN" else buffer_pins(instance)
            if source and (instance, source) in nets_of:
                return driver(nets_of[(instance, source)])
            return instance, pin
        return None, None

    wrong = set()
    untied = set()
    for (instance, pin), net in nets_of.items():
        if instance in spares:
            source, output = driver(net)
            if source in (None, "PIN") or not design["components"][source][0].startswith("TIE"):
                untied.add(f"{instance}/{pin} from {source}/{output}")
            continue
        feeds_chain = pin == "SI" or (instance == "PIN" and pin.startswith("scan_out"))
        if feeds_chain:
            source, output = driver(net)
            legal = (source == "PIN" and output.startswith("scan_in")) or (
                source not in (None, "PIN") and design["components"][source][0].startswith("SDFH") and output == "QN")
            if not legal:
                wrong.add(f"{instance}/{pin} from {source}/{output}")
    check.expect(not wrong, f"every scan input is fed by a scan flop or a scan port {sorted(wrong)[:3]}")
    check.expect(not untied, f"every pin of the {len(spares)} spare scan flops that has a net is tied {sorted(untied)[:3]}")
    plain = [name for name, value in design["components"].items()
             if value[0].startswith("DFF") and "RESETN" not in masters[value[0]]["pins"]]
    asynchronous = [name for name, value in design["components"].items() if "RESETN" in masters[value[0]]["pins"]]
    check.expect(not plain, f"no flop without scan but the {len(asynchronous)} with an asynchronous clear ({len(plain)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/valongo_ede.limits.toml")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    limits = tomllib.load(open(arguments.limits, "rb"))
    masters = read_lefs(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    check = Check()

    floorplan = read_def(arguments.floorplan)
    check_outline(check, floorplan, masters, settings)

    placed = read_def(arguments.placed)
    check_macros(check, placed, masters, settings)
    check_keepouts(check, placed, masters, settings)
    check_pins(check, placed, settings, limits)
    check_chains(check, placed, masters, settings)

    print(f"{check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
