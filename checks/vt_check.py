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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--eco", action="store_true", help="hold RVT to its target after leakage recovery")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    masters = read_masters(arguments.design)
    libraries = os.path.join(arguments.platform, "lib/NLDM")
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
