"""The spare-cell groups of a placed DEF, as a table in reStructuredText.

Each group's cells are named spare_gNN_KIND. The table gives, for every
group, the centre and the span of its cells' placed origins in um, and the
count of its cells; the cells' kinds are the same in every group and are
listed once below the table. A DEF without spare cells stops the script.
"""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    args = parser.parse_args()
    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        sys.exit(f"{args.def_path}: no units or no components")
    dbu = int(units.group(1))
    groups = defaultdict(list)
    kinds = {}
    pattern = re.compile(r"^\s*- (spare_g(\d+)_(\w+)) (\S+)\s.*?\( (-?\d+) (-?\d+) \)", re.M)
    for match in pattern.finditer(components.group(1)):
        name, group, kind, master, x, y = match.groups()
        groups[int(group)].append((int(x) / dbu, int(y) / dbu))
        kinds[kind] = master
    if not groups:
        sys.exit(f"{args.def_path}: no spare cells")
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 16 21 21 21 21")
    print()
    print("   * - Group")
    print("     - Centre x, um")
    print("     - Centre y, um")
    print("     - Span x by y, um")
    print("     - Cells")
    for group in sorted(groups):
        points = groups[group]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        print(f"   * - spare_g{group:02d}")
        print(f"     - {sum(xs) / len(xs):.1f}")
        print(f"     - {sum(ys) / len(ys):.1f}")
        print(f"     - {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f}")
        print(f"     - {len(points)}")
    print()
    print("Cells of each group: " + ", ".join(f"{kind} ({master})" for kind, master in sorted(kinds.items())) + ".")


if __name__ == "__main__":
    main()
