#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True, help="folder of the synthesis stages")
parser.add_argument("--out", required=True, help="job folder, outside any symbolic link")
parser.add_argument("--top", help="module to prove, if not the design's top")
parser.add_argument("--clock", action="append", help="clock input, repeated; default: the design's clocks")
parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
parser.add_argument("--remove-port", action="append", default=[], help="output left out of both designs")
parser.add_argument("--threads", default=os.environ.get("EQUIV_THREADS", "4"))
parser.add_argument("--budget", default="3600", help="wall-clock budget in seconds")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
top = args.top or design["top"]
clocks = args.clock or [clock["port"] for clock in design["clocks"]]
synthesis = os.environ.get("SYNTH", "gatesyn").split()

out = os.path.realpath(args.out)
shutil.rmtree(out, ignore_errors=True)
os.makedirs(os.path.join(out, "ref"))
os.makedirs(os.path.join(out, "net"))

# libraries: every flavour that layout may use, and the macros
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
libraries = []
for flavour in ("R", "L", "SL"):
    for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
        found = sorted(glob.glob(f"{platform}/asap7sc7p5t_{group}_{flavour}VT_SS_nldm_*.lib*"))
        libraries.append(found[0])
libraries += [f"{platform}/fakeregfile_128x64.lib", f"{platform}/fakeram7_256x256.lib"]

# reference
command = synthesis + ["ref", "--top", top, "--ignore-assertions", "-o", f"{out}/ref/ref.v", "--findings", f"{out}/ref/findings.txt"]
for library in libraries:
    command += ["--lib", library]
for folder in design.get("inc") or []:
    command += ["-I", folder]
for define in design.get("defines") or []:
    command += ["-D", define]
for port in args.remove_port:
    command += ["--remove-port", port]
command += design["files"]
if subprocess.run(command).returncode != 0:
    sys.exit("reference not written")

# The candidate loses the same outputs: each becomes a wire, so that whatever drives it stays.
with open(args.netlist) as handle:
    netlist = handle.read()
for port in args.remove_port:
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", netlist, re.S)
    names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    netlist = netlist[:header.start(1)] + ", ".join(names) + netlist[header.end(1):]
    netlist = re.sub(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", netlist, count=1)
with open(f"{out}/net/net.v", "w") as handle:
    handle.write(netlist)

shutil.copytree(args.stages, f"{out}/stages")

# An x in the RTL (a don't-care default, say) must let the netlist take either value.
with open(f"{out}/ref/findings.txt") as handle:
    kinds = {line.split()[0] for line in handle if line.strip() and not line.startswith("/*")}
golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

# Two clocks need control_rule off, so glitches and crossings are left to sign-off.
constants = ", ".join(hold.replace("=", ": ") for hold in args.hold)
quoted = ", ".join(f"'{name}'" for name in libraries)
job = f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{quoted}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{", ".join(f"'{clock}'" for clock in clocks)}]
control_rule: off
constants: {{{constants}}}
hints: ['stages']
budget_wall_s: {args.budget}
threads: {args.threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
with open(f"{out}/job.yaml", "w") as handle:
    handle.write(job)
print(f"{out}/job.yaml")
