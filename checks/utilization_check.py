import argparse
import re
import subprocess
import sys

FILL = ("FILLER", "DECAP")


def read_settings(path):
    script = f"source {path}\nforeach name [info vars] {{ if {{![array exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [tuple(int(value) for value in row.groups())
            for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        sys.exit(f"{path}: no rows")
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = [min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[0] + row[2] * row[3] for row in rows) / dbu, (max(row[1] for row in rows) + height) / dbu]

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit(f"{path}: no components")
    area = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fill": 0.0}
    missing = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M):
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith(FILL):
            kind = "fill"
        elif "_ASAP7_75t_" in master:
            kind = "cells"
        else:
            kind = "macros"
        area[kind] += sizes[master]
    if missing:
        sys.exit(f"{path}: no LEF size for {', '.join(sorted(missing))}")
    return {"die": die, "core": core, "area": area}


def size(box):
    return box[2] - box[0], box[3] - box[1]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--outline", nargs=4, type=float, metavar=("DIE_W", "DIE_H", "CORE_W", "CORE_H"),
                        help="frozen outline in um")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    aspect = float(settings["aspect_ratio"])
    margin = float(settings["core_margin"])
    target = 100.0 * float(settings["target_utilization"])
    check = Check()

    designs = {"start": read_def(arguments.floorplan, sizes), "final": read_def(arguments.final, sizes)}
    for stage, design in designs.items():
        die_width, die_height = size(design["die"])
        core_width, core_height = size(design["core"])
        area = design["area"]
        used = area["cells"] + area["macros"] + area["taps"]
        utilization = 100.0 * used / (core_width * core_height)
        print(f"{stage:<6}  die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
        print(f"{stage:<6}  cells {area['cells']:.1f}, macros {area['macros']:.1f}, taps {area['taps']:.1f} um2, "
              f"fill {area['fill']:.1f} um2 left out, utilization {utilization:.2f} %")

        ratio = die_height / die_width
        check.expect(abs(ratio / aspect - 1.0) <= 0.01, f"{stage} die {ratio:.3f}:1 within 1 % of {aspect:.0f}:1")
        inset = [design["core"][0] - design["die"][0], design["core"][1] - design["die"][1],
                 design["die"][2] - design["core"][2], design["die"][3] - design["core"][3]]
        check.expect(all(abs(side - margin) < 0.0015 for side in inset),
                     f"{stage} core inset {', '.join(f'{side:.3f}' for side in inset)} um for a {margin} um margin")
        if arguments.outline:
            frozen = arguments.outline
            actual = (die_width, die_height, core_width, core_height)
            check.expect(all(abs(a - b) < 0.0015 for a, b in zip(actual, frozen)),
                         f"{stage} outline matches the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um die, "
                         f"{frozen[2]:.3f} x {frozen[3]:.3f} um core")
        if stage == "start":
            check.expect(abs(utilization - target) <= 1.0, f"start utilization {utilization:.2f} % within 1 % of {target:.0f} %")

    if not arguments.outline:
        print("note  no frozen outline given, the final outline is held to the floorplan's")
    start = designs["start"]
    final = designs["final"]
    same = all(abs(a - b) < 0.0015 for a, b in zip(start["die"] + start["core"], final["die"] + final["core"]))
    check.expect(same, "final die and core equal to the floorplan's")

    print(f"{check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
