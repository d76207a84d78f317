"""Splice the routed nets of a metal-only change into the edited DEF."""
import argparse
import sys


def net_entries(lines):
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS", start)
    entries = {}
    order = []
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
    return start, end, entries, order


def pin_entries(lines):
    start = lines.index(next(line for line in lines if line.startswith("PINS ")))
    end = lines.index("END PINS", start)
    entries = {}
    current = None
    for number in range(start + 1, end):
        line = lines[number]
        if line.startswith("    - "):
            current = line.split()[1].replace("\\", "")
            entries[current] = []
        entries[current].append(line)
    return start, end, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rule", default="meco_spacing")
    parser.add_argument("--pins", required=True, help="pin names in the order of the start database")
    args = parser.parse_args()

    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    change = open(args.nets).read().split()
    start, end, entries, order = net_entries(edited)
    _, _, routed_entries, _ = net_entries(routed)

    missing = [name for name in change if name not in entries or name not in routed_entries]
    if missing:
        sys.exit("nets of the change missing from a DEF: " + " ".join(missing))
    unrouted = [name for name in change if not any("ROUTED" in line for line in routed_entries[name])]
    if unrouted:
        sys.exit("nets of the change left without wires: " + " ".join(unrouted))
    # the spacing rule served the router alone, and the wires have the usual width
    for name in change:
        entries[name] = [line.replace(" + NONDEFAULTRULE " + args.rule, "") for line in routed_entries[name]]

    # every other net keeps its lines exactly
    body = [line for name in order for line in entries[name]]
    spliced = edited[:start + 1] + body + edited[end:]

    # pins in the order of the start database, which a reader keeps
    pins_start, pins_end, pins = pin_entries(spliced)
    names = open(args.pins).read().split()
    if sorted(names) != sorted(pins):
        sys.exit("pins of the DEF differ from the database's")
    spliced = spliced[:pins_start + 1] + [line for name in names for line in pins[name]] + spliced[pins_end:]
    with open(args.out, "w") as out:
        out.write("\n".join(spliced))
    print("spliced %d nets of %d" % (len(change), len(order)))


if __name__ == "__main__":
    main()
