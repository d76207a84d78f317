import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SLVT_LIMIT = 32.0
RVT_TARGET = 30.0
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_masters(path):
    masters = Counter()
    if path.endswith(".def"):
        section = False
        for line in open(path):
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(2)] += 1
    else:
        text = open(path).read()
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", text, re.M):
            if match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"no cells found in {path}")
    return masters


def read_leakage(paths, wanted):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        scale = 1.0
        cell = None
        group = None
        with opener(path, "rt") as lines:
            for line in lines:
                line = line.strip()
                unit = re.match(r'leakage_power_unit\s*:\s*"?1?(\w+)"?', line)
                if unit:
                    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}[unit.group(1)]
                    continue
                name = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if name:
                    cell = name.group(1) if name.group(1) in wanted else None
                    if cell:
                        leakage[cell] = {"total": None, "plain": 0.0, "states": []}
                    continue
                if cell is None:
                    continue
                total = re.match(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", line)
                if total:
                    leakage[cell]["total"] = float(total.group(1)) * scale
                elif line.startswith("leakage_power"):
                    group = {"value": 0.0, "when": None}
                elif group is not None:
                    value = re.match(r"value\s*:\s*([-\d.eE+]+)", line)
                    when = re.match(r"when\s*:", line)
                    if value:
                        group["value"] = float(value.group(1)) * scale
                    elif when:
                        group["when"] = True
                    elif line.startswith("}"):
                        if group["when"]:
                            leakage[cell]["states"].append(group["value"])
                        else:
                            leakage[cell]["plain"] += group["value"]
                        group = None
    result = {}
    for cell, groups in leakage.items():
        if groups["total"] is not None:
            result[cell] = groups["total"]
        elif groups["plain"] > 0.0 or not groups["states"]:
            result[cell] = groups["plain"]
        else:
            result[cell] = sum(groups["states"]) / len(groups["states"])
    return result


def liberty_leakage(masters, platform):
    libraries = os.path.join(platform, "lib/NLDM")
    cell_libraries = sorted(glob.glob(os.path.join(libraries, "asap7sc7p5t_*VT_TT_nldm_2[0-4]*.lib*")))
    macro_libraries = [os.path.join(libraries, f"{master}.lib") for master in masters if master.startswith("fake")]
    leakage = read_leakage(cell_libraries + [path for path in macro_libraries if os.path.exists(path)], set(masters))

    counts = Counter()
    power = Counter()
    physical = 0
    macros = 0
    macro_power = 0.0
    unknown = []
    for master, count in sorted(masters.items()):
        if master.startswith(PHYSICAL_ONLY):
            physical += count
            continue
        if master not in leakage:
            unknown.append(master)
            continue
        flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if flavour is None:
            macros += count
            macro_power += count * leakage[master]
            continue
        if flavour.group(1) not in FLAVOURS:
            unknown.append(master)
            continue
        counts[FLAVOURS[flavour.group(1)]] += count
        power[FLAVOURS[flavour.group(1)]] += count * leakage[master]
    if unknown:
        sys.exit(f"no TT leakage for {', '.join(unknown)}")
    return counts, power, physical, macros, macro_power


def read_summary(path):
    groups = {}
    design = None
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] in ("SLVT", "LVT", "RVT", "macros"):
            groups[words[0]] = (int(words[1]), float(words[2]), float(words[3]))
        elif words[:1] == ["design"] and len(words) == 2:
            design = float(words[1])
    if len(groups) != 4 or design is None:
        sys.exit(f"unread timer summary {path}")
    return groups


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# Shares by count and by area come from the timer's session, and must agree
# with the counts in the layout.
def handoff_report(arguments):
    stages = {}
    for stage, design, summary in (("before", arguments.before, arguments.timer_before),
                                   ("after", arguments.design, arguments.timer_after)):
        groups = read_summary(summary)
        counts, power, _, macros, macro_power = liberty_leakage(read_masters(design), arguments.platform)
        for flavour in FLAVOURS.values():
            if counts[flavour] != groups[flavour][0]:
                sys.exit(f"{design} has {counts[flavour]} {flavour} cells, the timer {groups[flavour][0]}")
        if macros != groups["macros"][0]:
            sys.exit(f"{design} has {macros} macros, the timer {groups['macros'][0]}")
        stages[stage] = (groups, sum(power.values()))

    order = ("SLVT", "LVT", "RVT")
    lines = [
        "Vt mix and leakage at TT before and after leakage recovery, written by make handoff",
        "",
        f"run            {arguments.run}",
        f"source commit  {arguments.commit}",
        f"before         {arguments.before} (frozen)",
        f"after          {arguments.design} (leakage recovery)",
        "",
        f"{'flavour':<8} {'cells before':>16} {'cells after':>16} {'area before um2':>20} {'area after um2':>20}",
    ]
    totals = {}
    for stage in ("before", "after"):
        groups = stages[stage][0]
        totals[stage] = (sum(groups[flavour][0] for flavour in order), sum(groups[flavour][1] for flavour in order))
    for flavour in order:
        row = f"{flavour:<8}"
        for index, width in ((0, 16), (1, 20)):
            for stage in ("before", "after"):
                value = stages[stage][0][flavour][index]
                share = percent(value, totals[stage][index])
                text = f"{value:d}" if index == 0 else f"{value:.3f}"
                row += f" {text:>{width - 9}} {share:5.1f} %"
        lines.append(row)
    lines.append(f"{'total':<8} {totals['before'][0]:>7d}{'':8} {totals['after'][0]:>7d}{'':8} "
                 f"{totals['before'][1]:>11.3f}{'':8} {totals['after'][1]:>11.3f}")
    lines += ["", f"{'leakage at TT, uW':<26} {'before':>10} {'after':>10}"]
    for flavour in order:
        lines.append(f"{flavour:<26} {stages['before'][0][flavour][2]:10.3f} {stages['after'][0][flavour][2]:10.3f}")
    cells = {stage: sum(stages[stage][0][flavour][2] for flavour in order) for stage in stages}
    lines.append(f"{'standard cells':<26} {cells['before']:10.3f} {cells['after']:10.3f}")
    lines.append(f"{'macros, estimate':<26} {stages['before'][0]['macros'][2]:10.3f} {stages['after'][0]['macros'][2]:10.3f}")
    lines.append("")

    share = {flavour: percent(stages["after"][0][flavour][0], totals["after"][0]) for flavour in order}
    failed = share["SLVT"] > SLVT_LIMIT or share["RVT"] < RVT_TARGET
    lines.append(f"{'FAIL' if share['SLVT'] > SLVT_LIMIT else 'pass'}  SLVT {share['SLVT']:.1f} % of cells after recovery, at most {SLVT_LIMIT:.0f} %")
    lines.append(f"{'FAIL' if share['RVT'] < RVT_TARGET else 'pass'}  RVT {share['RVT']:.1f} % of cells after recovery, at least {RVT_TARGET:.0f} %")
    lines.append("note  leakage is the timer's report_power at the TT corner, with no constraints read and its default activity")
    lines.append("note  the macros have typical-only Liberty models, so their leakage is an estimate")
    lines.append("note  the timer weighs each leakage state by the product of its pins' probabilities, as if a cell's output")
    lines.append("      were independent of its inputs, so it reads low where the states name the output. Each cell's own")
    lines.append(f"      leakage without conditions adds up to {stages['before'][1] / 1e3:.3f} uW before and "
                 f"{stages['after'][1] / 1e3:.3f} uW after.")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--eco", action="store_true", help="hold RVT to its target after leakage recovery")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--before", help="frozen design, for the hand-off report of both")
    parser.add_argument("--timer-before", help="the timer's groups of the frozen design")
    parser.add_argument("--timer-after", help="the timer's groups of the design")
    parser.add_argument("--run", help="run that made the design")
    parser.add_argument("--commit", help="commit of the design's inputs")
    arguments = parser.parse_args()

    if arguments.before:
        missing = [name for name in ("timer_before", "timer_after", "run", "commit") if not getattr(arguments, name)]
        if missing:
            parser.error(f"the hand-off report needs --{', --'.join(name.replace('_', '-') for name in missing)}")
        handoff_report(arguments)

    counts, power, physical, macros, macro_power = liberty_leakage(read_masters(arguments.design), arguments.platform)
    cells = sum(counts.values())
    share = {flavour: 100.0 * counts[flavour] / cells for flavour in FLAVOURS.values()}
    cell_power = sum(power.values())
    lines = [
        f"design        {arguments.design}",
        f"cells         {cells} standard cells, {physical} taps and fill left out, {macros} macros",
        "",
        "flavour      cells   share   TT leakage",
    ]
    for flavour in ("SLVT", "LVT", "RVT"):
        lines.append(f"{flavour:<8} {counts[flavour]:9d} {share[flavour]:6.1f} % {power[flavour] / 1e3:9.3f} uW")
    lines += [
        f"{'cells':<8} {cells:9d} {100.0:6.1f} % {cell_power / 1e3:9.3f} uW",
        f"{'macros':<8} {macros:9d} {'':8} {macro_power / 1e3:9.3f} uW (typical-only SRAM model, estimate)",
        f"{'total':<8} {'':9} {'':8} {(cell_power + macro_power) / 1e3:9.3f} uW",
        "",
    ]
    failed = share["SLVT"] > SLVT_LIMIT
    lines.append(f"{'FAIL' if failed else 'pass'}  SLVT {share['SLVT']:.1f} % of cells, at most {SLVT_LIMIT:.0f} %")
    rvt_short = share["RVT"] < RVT_TARGET
    if arguments.eco:
        failed |= rvt_short
        lines.append(f"{'FAIL' if rvt_short else 'pass'}  RVT {share['RVT']:.1f} % of cells, at least {RVT_TARGET:.0f} % after leakage recovery")
    else:
        lines.append(f"note  RVT {share['RVT']:.1f} % of cells, at least {RVT_TARGET:.0f} % applies only after leakage recovery")

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
