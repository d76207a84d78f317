import argparse
import re
import sys

COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_input_transition",
    "set_driving_cell", "set_load", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_operating_conditions",
    "set_ideal_network", "set_sense", "group_path",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
FILE_NAME = re.compile(r"[\w.-]+\.(?:tcl|sdc|lib|gz|db|lef|def|v|sv|spef|odb|gds|json|toml|py|mk)\b")
PATH = re.compile(r"(?:^|[\s{\"'=])(?:/|~|\.\./|\$)\w")


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        if line.strip():
            yield number, line.strip()


def braced(text):
    while True:
        plain = re.sub(r"\{[^{}]*\}", "{}", text)
        if plain == text:
            return plain
        text = plain


def main():
    parser = argparse.ArgumentParser(description="Check that an SDC reads at the top without files, tools or procs of its own.")
    parser.add_argument("sdc")
    parser.add_argument("--forbid", nargs="*", default=[], help="names that must not appear, such as tool commands")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    counts = 0
    for number, line in commands(arguments.sdc):
        where = f"line {number}"
        lowered = line.lower()
        for name in arguments.forbid:
            if re.search(rf"\b{re.escape(name.lower())}\b", lowered):
                failures.append(f"{where} names {name}")
        for match in FILE_NAME.finditer(line):
            failures.append(f"{where} names the file {match.group(0)}")
        if line.startswith("#"):
            continue
        counts += 1
        plain = braced(line)
        if PATH.search(plain):
            failures.append(f"{where} holds a path or variable: {line[:80]}")
        command = plain.split()[0]
        if command not in COMMANDS:
            failures.append(f"{where} runs {command}, which is not a constraint command")
        for query in re.findall(r"\[\s*([^\s\]]+)", plain):
            if query not in QUERIES:
                failures.append(f"{where} calls {query}, which is not an object query")
    if counts == 0:
        failures.append(f"no commands in {arguments.sdc}")

    lines = [f"constraints {arguments.sdc}: {counts} commands"]
    lines += [f"FAIL  {failure}" for failure in failures]
    if not failures:
        lines.append("pass  only constraint commands and object queries, and no file, path, variable or tool name")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
