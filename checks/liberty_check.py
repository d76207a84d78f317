import argparse
import bisect
import gzip
import re
import sys
import tomllib

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def read_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                value = []
                position += 1
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
                continue
            if stream[position] != "(":
                raise ValueError(f"unexpected {stream[position]!r} after {name}")
            position += 1
            values = []
            while stream[position] != ")":
                if stream[position] != ",":
                    values.append(stream[position])
                position += 1
            position += 1
            if stream[position] == "{":
                position += 1
                group.groups.append(read_group(name, values))
                position += 1
            else:
                if stream[position] == ";":
                    position += 1
                group.attributes.setdefault(name, values)
        return group

    if stream[0] != "library" or stream[1] != "(":
        raise ValueError("not a Liberty library")
    name = stream[2]
    position = 5
    return read_group("library", [name])


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return parse(source.read())


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def position(axis, point):
    if len(axis) < 2:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


# Tables are read between their points as the timer reads them, linearly
# on each axis and beyond the last point along the last segment.
def lookup(table, templates, conditions):
    rows = [numbers(row) for row in table.attributes["values"]]
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        return rows[0][0]
    variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
    axes = []
    for n in (1, 2):
        index = table.attributes.get(f"index_{n}") or template.attributes.get(f"index_{n}")
        axes.append(numbers(index[0]) if index else [0.0])
    if variables[1] is None:
        rows = [[value] for value in rows[0]]
    i, a = position(axes[0], conditions[variables[0]])
    j, b = position(axes[1], conditions[variables[1]]) if variables[1] else (0, 0.0)
    i1 = min(i + 1, len(rows) - 1)
    j1 = min(j + 1, len(rows[0]) - 1)
    low = rows[i][j] + b * (rows[i][j1] - rows[i][j])
    high = rows[i1][j] + b * (rows[i1][j1] - rows[i1][j])
    return low + a * (high - low)


def library_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def lef_ports(path):
    ports = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif name and words[:1] == ["USE"]:
            ports[name] = words[1]
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return [port for port, use in ports.items() if use == "SIGNAL"]


def sdc_facts(path):
    loads = {}
    no_hold = set()
    text = open(path).read().replace("\\\n", " ")
    for command in text.splitlines():
        words = command.split()
        if not words or words[0].startswith("#"):
            continue
        ports = [name for names in re.findall(r"get_ports \{([^}]*)\}", command) for name in names.split()]
        if words[0] == "set_load" and "-pin_load" in words:
            for port in ports:
                loads[port] = float(words[words.index("-pin_load") + 1])
        elif words[0] == "set_false_path" and "-hold" in words and not {"-to", "-through"} & set(words):
            no_hold.update(ports)
    return loads, no_hold


def main():
    parser = argparse.ArgumentParser(description="Check each corner's timing model against the ports and the block's own timing.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="constraints the models were written from")
    parser.add_argument("--config", required=True, help="sign-off configuration with the allowed constant and unread ports")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODEL", "KIT_LIBRARY", "TIMING"),
                        help="corner, its model, a kit library of that corner, and the timer's figures")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as config:
        allowed = set()
        for entry in tomllib.load(config).get("allow", []):
            if entry["what"] in ("constant_output", "unread_input"):
                allowed.update(entry["names"])
    ports = lef_ports(arguments.lef)
    if not ports:
        sys.exit(f"no signal pins in {arguments.lef}")
    loads, no_hold = sdc_facts(arguments.sdc)
    lines = []
    failures = []

    for corner, model_path, kit_path, timing_path in arguments.corner:
        library = read_library(model_path)
        templates = {group.args[0]: group for group in library.groups if group.kind.endswith("template")}
        cells = library.find("cell")
        if len(cells) != 1:
            failures.append(f"{corner}: {len(cells)} cells in {model_path}")
            continue
        pins = library_pins(cells[0])

        # operating point of the corner
        kit_header = open(kit_path).read(20000) if not kit_path.endswith(".gz") else gzip.open(kit_path, "rt").read(20000)
        for name in ("nom_process", "nom_temperature", "nom_voltage"):
            kit = re.search(rf"{name}\s*:\s*([-\d.]+)", kit_header)
            own = library.attributes.get(name)
            if kit is None or own is None or float(kit.group(1)) != float(own):
                failures.append(f"{corner}: {name} is {own}, the kit's corner has {kit.group(1) if kit else 'none'}")
        lines.append(f"corner {corner}: {model_path}, {library.attributes.get('nom_voltage')} V, "
                     f"{library.attributes.get('nom_temperature')} C, {len(pins)} pins")

        # an arc for every port
        arcs = {}
        for port in ports:
            pin = pins.get(port)
            if pin is None:
                failures.append(f"{corner}: port {port} is not in the model")
                continue
            kinds = {(timing.attributes.get("timing_type"), timing.attributes.get("related_pin")) for timing in pin.find("timing")}
            arcs[port] = kinds
            types = {kind for kind, _ in kinds}
            if port in allowed or re.sub(r"\[\d+\]$", "", port) in allowed:
                continue
            if pin.attributes.get("clock") == "true":
                needed = [{"min_pulse_width", "max_clock_tree_path"}]
            elif pin.attributes.get("direction") == "input":
                needed = [{"setup_rising", "setup_falling"}]
                if port not in no_hold:
                    needed.append({"hold_rising", "hold_falling"})
            else:
                needed = [{"rising_edge", "falling_edge"}]
            for choices in needed:
                if not types & choices:
                    failures.append(f"{corner}: port {port} has no {' or '.join(sorted(choices))} arc")
        extra = set(pins) - set(ports)
        if extra:
            failures.append(f"{corner}: the model has pins that the LEF lacks: {', '.join(sorted(extra))}")
        bare = [port for port in arcs if not arcs[port]]
        lines.append(f"  {len(arcs)} ports, {len(arcs) - len(bare)} with arcs, {len(bare)} without "
                     f"({', '.join(bare) if bare else 'none'}), {len(no_hold & set(arcs))} inputs without hold "
                     f"under a hold false path ({', '.join(sorted(no_hold & set(arcs))) or 'none'})")

        # figures against the timer
        lines.append(f"  {'port':<22} {'clock':<8} {'figure':<16} {'model':>9} {'timer':>9} {'diff':>7}")
        timer = {}
        with open(timing_path) as source:
            first = source.readline().split()
            if first != ["corner", corner]:
                failures.append(f"{corner}: {timing_path} is for {' '.join(first)}")
            for line in source:
                words = line.split()
                if len(words) != 4:
                    failures.append(f"{corner}: unread line in {timing_path}: {line.strip()}")
                    continue
                timer[tuple(words[:3])] = float(words[3])
        if not timer:
            failures.append(f"{corner}: no figures in {timing_path}")
        for (port, clock, kind), measured in timer.items():
            pin = pins.get(port)
            if pin is None:
                failures.append(f"{corner}: {port} is not in the model")
                continue
            wanted = {"setup": ("setup_rising",), "hold": ("hold_rising",),
                      "late": ("rising_edge",), "early": ("rising_edge",)}[kind]
            groups = [timing for timing in pin.find("timing")
                      if timing.attributes.get("timing_type") in wanted and timing.attributes.get("related_pin") == clock]
            if not groups:
                failures.append(f"{corner}: {port} has no {wanted[0]} arc to {clock}, though the timer has a path")
                continue
            conditions = {
                "related_pin_transition": 0.0,
                "constrained_pin_transition": 0.0,
                "input_net_transition": 0.0,
                "total_output_net_capacitance": loads.get(port, 0.0) + float(pin.attributes.get("capacitance", 0.0)),
            }
            tables = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
            values = [lookup(table, templates, conditions) for timing in groups for table in timing.groups if table.kind in tables]
            if not values:
                failures.append(f"{corner}: {port} {wanted[0]} arc has no tables")
                continue
            value = min(values) if kind == "early" else max(values)
            figure = {"setup": "setup", "hold": "hold", "late": "clock-to-out max", "early": "clock-to-out min"}[kind]
            difference = value - measured
            flag = "" if abs(difference) <= arguments.tolerance else "  FAIL"
            lines.append(f"  {port:<22} {clock:<8} {figure:<16} {value:9.2f} {measured:9.2f} {difference:+7.2f}{flag}")
            if flag:
                failures.append(f"{corner}: {port} {figure} is {value:.2f} ps in the model and {measured:.2f} ps in the timer")
        lines.append("")

    for failure in failures:
        lines.append(f"FAIL  {failure}")
    if not failures:
        lines.append(f"pass  every port has its arcs at each corner, and every figure is within {arguments.tolerance:g} ps of the timer")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
