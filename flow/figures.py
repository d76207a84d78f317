"""The figures of a release, gathered from sign-off's reports and the flow's own.

Reads the report.json of both sign-off runs (frozen database and leakage
recovery), the hold-buffer report, the Vt mix report of the hand-off, the
final stage summary (macro clock lead) and the final DEF (spare cells), and
prints one table. Every figure names the file that it came from. A file or a
line that is missing stops the script: no figure is guessed.
"""

import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"figures: {message}")


def read_json(path):
    try:
        return json.load(open(path))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def find(pattern, text, path, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"{path}: no line matches {pattern!r}")
    return match


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def spare_cells(def_path, lefs):
    sizes = read_sizes(lefs)
    text = read_text(def_path)
    components = find(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, def_path, re.M | re.S)
    count = 0
    area = 0.0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        if name.startswith("spare_"):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            count += 1
            area += sizes[master]
    return count, area


HOLD_CLASSES = [
    "transmit frame bank inputs", "receive frame bank inputs", "accumulator inputs", "port registers",
    "output ports", "scan inputs", "other clk registers", "other cfg_clk registers", "untimed", "total"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="sign-off report.json of the frozen database")
    parser.add_argument("--eco", required=True, help="sign-off report.json of the leakage-recovery database")
    parser.add_argument("--hold-buffers", required=True)
    parser.add_argument("--vt-mix", required=True)
    parser.add_argument("--summary", required=True, help="the final stage summary of the flow")
    parser.add_argument("--def", dest="def_path", required=True, help="the frozen database's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the cell LEFs, for the spare cells' area")
    args = parser.parse_args()

    final = read_json(args.final)
    eco = read_json(args.eco)
    rows = []

    def add(name, value, source):
        rows.append((name, value, source))

    hold = read_text(args.hold_buffers)
    for name in HOLD_CLASSES:
        match = find(rf"^{re.escape(name)} +(\d+) +([\d.]+)", hold, args.hold_buffers)
        add(f"hold buffers: {name}", match.group(1), "hold-buffer report")
    match = find(r"^hold buffers on paths with under (\d+) ps of setup slack at SS: (\d+)", hold, args.hold_buffers) \
        if "of setup slack" in hold else None
    if match:
        add(f"hold buffers on paths under {match.group(1)} ps of setup slack", match.group(2), "hold-buffer report")

    for label, figures in (("frozen", final), ("recovery", eco)):
        for key in ("placed_cells", "cell_area_um2", "utilisation_pct", "wire_length_um", "power_mw", "clock_power_mw"):
            if key not in figures:
                fail(f"sign-off report of the {label} database has no {key}")
    spares, spare_area = spare_cells(args.def_path, args.lef)
    add("placed cells", f"{final['placed_cells']:.0f}", "sign-off, frozen")
    add("spare cells", f"{spares}", "final DEF")
    add("cell area, um2", f"{final['cell_area_um2']:.2f}", "sign-off, frozen")
    add("spare cell area, um2", f"{spare_area:.2f}", "final DEF and cell LEFs")
    add("cell area without spare cells, um2", f"{final['cell_area_um2'] - spare_area:.2f}", "difference of the two")
    add("utilization, %", f"{final['utilisation_pct']:.2f}", "sign-off, frozen")
    add("wire length, um", f"{final['wire_length_um']:.0f}", "sign-off, frozen")
    for label, figures in (("frozen", final), ("recovery", eco)):
        share = 100.0 * figures["clock_power_mw"] / figures["power_mw"]
        add(f"power at TT on the workload, mW, {label}", f"{figures['power_mw']:.3f}", f"sign-off, {label}")
        add(f"clock network power, mW, {label}", f"{figures['clock_power_mw']:.3f} ({share:.1f} %)", f"sign-off, {label}")

    vt = read_text(args.vt_mix)
    match = find(r"adds up to ([\d.]+) uW before and ([\d.]+) uW after", vt.replace("\n      ", " "), args.vt_mix)
    add("TT cell leakage, Liberty sum, uW, frozen", match.group(1), "Vt mix report")
    add("TT cell leakage, Liberty sum, uW, after recovery", match.group(2), "Vt mix report")
    match = find(r"^standard cells +([\d.]+) +([\d.]+)", vt, args.vt_mix)
    add("TT cell leakage, timer, uW, frozen", match.group(1), "Vt mix report")
    add("TT cell leakage, timer, uW, after recovery", match.group(2), "Vt mix report")

    for label, figures in (("frozen", final), ("recovery", eco)):
        for mode in ("func", "shift"):
            for kind, corner in (("setup", "SS"), ("hold", "FF")):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"sign-off report of the {label} database has no {key}")
                add(f"worst {kind} at {corner}, {mode}, ps, {label}", f"{figures[key] * 1000:.1f}", f"sign-off, {label}")

    summary = read_text(args.summary)
    match = find(r"^final +fast +clk +macro clock pins +(\d+) +ahead of the mean by +(-?[\d.]+) to +(-?[\d.]+) ps",
                 summary, args.summary)
    add("macro clock lead over the mean register arrival at FF, ps",
        f"{match.group(2)} to {match.group(3)} ({match.group(1)} pins)", "flow's final summary")

    width = max(len(row[0]) for row in rows)
    value_width = max(len(row[1]) for row in rows)
    for name, value, source in rows:
        print(f"{name:<{width}}  {value:>{value_width}}  {source}")


if __name__ == "__main__":
    main()
