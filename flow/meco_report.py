"""Spare cells, nets and layers of a metal-only change, from the DEF before and after."""
import argparse
import collections
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit(f"{path}: no {name} section")
        found[name] = match.group(1)
    return found


def nets(section):
    entries = {}
    for entry in re.split(r"\n(?=    - )", section.strip("\n")):
        name = entry.split()[1].replace("\\", "")
        head, _, wiring = entry.partition("+ ROUTED")
        pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0]))
        entries[name] = (pins, "+ ROUTED" + wiring if wiring else "")
    return entries


def shapes(wiring, via_layers):
    # each wire or via statement, by the layers that it draws on
    found = collections.defaultdict(set)
    for statement in re.split(r"\n\s*(?:\+ ROUTED|NEW) ", "\n" + wiring):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        text = " ".join(words).rstrip(" ;")
        vias = re.findall(r"\)\s+([A-Za-z]\w*)(?=\s|$)", text)
        vias = [via for via in vias if via != "RECT"]
        if vias:
            for via in vias:
                for via_layer in via_layers.get(via, [via]):
                    found[via_layer].add(text)
        else:
            found[layer].add(text)
    return found


def via_layers(lef_paths):
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["VIA"] and len(words) > 1:
                name = words[1]
                layers[name] = []
            elif words[:1] == ["LAYER"] and name:
                layers[name].append(words[1].rstrip(";"))
            elif words[:1] == ["END"] and name and words[1:2] == [name]:
                name = None
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--map", required=True, help="the change's table of spare cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = sections(args.before)
    after = sections(args.after)
    old = nets(before["NETS"])
    new = nets(after["NETS"])
    vias = via_layers([args.tech_lef])
    lines = []

    # cells and fill stay as they were
    placed = before["COMPONENTS"] == after["COMPONENTS"]
    special = before["SPECIALNETS"] == after["SPECIALNETS"]
    lines.append(f"components, placement and fill unchanged: {'yes' if placed else 'NO'}")
    lines.append(f"supply wiring unchanged: {'yes' if special else 'NO'}")
    lines.append("")

    # spare cells by group
    table = open(args.map).read()
    cells = re.search(r"^set meco_cells \{\n(.*?)^\}", table, re.S | re.M)
    if not cells:
        sys.exit(f"{args.map}: no table meco_cells")
    mapped = dict(re.findall(r"^\s+(spare_g\d+_\w+)\s+\{([^}]*)\}", cells.group(1), re.M))
    spares = collections.defaultdict(dict)
    for match in re.finditer(r"-\s+(spare_g(\d+)_(\w+))\s+(\S+)", after["COMPONENTS"]):
        name, group, kind, master = match.groups()
        if kind != "tielo":
            spares[int(group)][name] = (kind, master)
    used = collections.defaultdict(set)
    for name, (pins, _) in new.items():
        if re.fullmatch(r"spare_g\d+_tie", name):
            continue
        for instance, _ in pins:
            if instance.startswith("spare_g") and not instance.endswith("_tielo"):
                used[instance].add(name)
    registers = re.search(r"^set meco_registers \{\n(.*?)^\}", table, re.S | re.M)
    held = dict((cell, value.strip("{}")) for cell, value in
                re.findall(r"^\s+(spare_g\d+_\w+)\s+(\S+)", registers.group(1) if registers else "", re.M))
    unlisted = set(used) - set(mapped)
    if unlisted:
        sys.exit("spare cells wired but not in the table: " + " ".join(sorted(unlisted)))
    lines.append("spare cells used")
    lines.append(f"{'group':<6} {'cell':<18} {'master':<22} {'function':<30} pins")
    for group in sorted(spares):
        for name, (kind, master) in sorted(spares[group].items()):
            if name in used:
                pins = mapped[name].split()
                output = dict(zip(pins[::2], pins[1::2])).get("Y") or dict(zip(pins[::2], pins[1::2])).get("QN")
                function = held.get(name, output.removeprefix("eco_"))
                lines.append(f"g{group:02d}    {name:<18} {master:<22} {function:<30} {mapped[name].strip()}")
    lines.append("")
    lines.append("spare cells left by group")
    total_left = 0
    for group in sorted(spares):
        left = [kind for name, (kind, _) in sorted(spares[group].items()) if name not in used]
        total_left += len(left)
        lines.append(f"g{group:02d}  {len(left):2d} of {len(spares[group]):2d}  {' '.join(left) if len(left) < len(spares[group]) else 'all'}")
    lines.append(f"used {len(used)}, left {total_left}, in {len(spares)} groups")
    lines.append("")

    # nets whose wiring changed, and the layers that they draw on
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = sorted(name for name in set(old) & set(new) if old[name][1] != new[name][1])
    rewired = sorted(name for name in set(old) & set(new) if old[name][0] != new[name][0])
    lines.append(f"nets added {len(added)}, removed {len(removed)}, with other pins {len(rewired)}, rerouted {len(changed) + len(added)}")
    lines.append("rerouted: " + " ".join(changed + added))
    layers_before = collections.defaultdict(set)
    layers_after = collections.defaultdict(set)
    for name in changed + added + removed:
        for layer, found in shapes(old.get(name, (None, ""))[1], vias).items():
            layers_before[layer] |= {(name, shape) for shape in found}
        for layer, found in shapes(new.get(name, (None, ""))[1], vias).items():
            layers_after[layer] |= {(name, shape) for shape in found}
    differ = sorted((layer for layer in set(layers_before) | set(layers_after)
                     if layers_before[layer] != layers_after[layer]), key=lambda layer: (layer[0], int(re.sub(r"\D", "", layer) or 0)))
    lines.append("layers changed (masks cut again): " + " ".join(differ))
    lines.append("")
    with open(args.report, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))
    if not placed or not special:
        sys.exit("the change moved cells or supply wiring")


if __name__ == "__main__":
    main()
