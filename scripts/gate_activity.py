#!/usr/bin/env python3
import argparse
import re
import sys

GATE_MODULE = "clock_gate"
WRAPPER_MODULE = "sram_512x32"
PREFIX = "GATE_ACTIVITY"

# Wrapper gates by their path inside the wrapper, with the flag that must be high before each pulse.
# Macro gates are counted at the macro's own clock pin against its chip select, so a pin that loses its
# gate is still counted.
WRAPPER_GATES = {
    "u_p0_input_gate": ("request", "p0_en"),
    "u_p0_capture_gate": ("read", "p0_read_q"),
    "u_p0_macro_gate": None,
    "g_port1.u_p1_input_gate": ("request", "p1_en"),
    "g_port1.u_p1_capture_gate": ("read", "g_port1.p1_read_q"),
    "g_port1.u_p1_macro_gate": None,
}

MACRO_PINS = {
    "u_macro.clk0": ("u_p0_macro_gate", "!u_macro.csb0"),
    "u_macro.clk1": ("g_port1.u_p1_macro_gate", "!u_macro.csb1"),
}


# SOURCES
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(files):
    modules = {}
    for path in files:
        if not path.endswith(".sv"):
            continue
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def enclosing_blocks(text, position):
    stack = []
    for match in re.finditer(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b", text[:position]):
        if match.group(0).startswith("begin"):
            stack.append(match.group(2))
        elif stack:
            stack.pop()
    return [name for name in stack if name]


def load_declaration(text, signal):
    pattern = (r"\b(?:logic|wire|reg|bit|input|output)\b[^;()]*?\b" + signal + r"\b")
    match = re.search(pattern, text)
    if not match:
        return None, False
    return enclosing_blocks(text, match.start()), "[" in match.group(0)


def split_path(path):
    return re.findall(r"[^.\[\]]+(?:\[\d+\])?", path)


def base_name(component):
    return component.split("[")[0]


def within(scope, flag):
    if flag.startswith("!"):
        return f"!{scope}.{flag[1:]}"
    return f"{scope}.{flag}"


# LOG
def read_log(path):
    gates = {}
    scopes = {}
    references = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.startswith(PREFIX + " "):
                continue
            words = line.split()
            if words[1] == "scope":
                scopes[words[3].rsplit(".", 1)[0]] = words[2]
            elif words[1] == "gate":
                gate = words[2].rsplit(".", 1)[0]
                gates[gate] = {key: int(value) for key, value in zip(words[3::2], words[4::2])}
            elif words[1] == "reference":
                fields = dict(zip(words[3::2], words[4::2]))
                entry = {key: int(value) for key, value in fields.items() if key != "kind"}
                entry["kind"] = fields["kind"]
                references[words[2]] = entry
    return gates, scopes, references


def owner(path, scopes):
    best = None
    for scope in scopes:
        if path.startswith(scope + ".") and (best is None or len(scope) > len(best)):
            best = scope
    return best


# SCOPE MARKERS
def write_scopes(arguments):
    modules = read_modules(arguments.files)
    instance = re.compile(r"^\s*" + GATE_MODULE + r"\s+(#\s*\(.*?\)\s*)?\w+\s*\(", flags=re.M)
    owners = sorted(name for name, text in modules.items() if instance.search(text) or name == WRAPPER_MODULE)
    with open(arguments.output, "w") as handle:
        for name in owners:
            handle.write(f'bind {name} gate_activity_scope #(.MODULE("{name}")) u_gate_activity_scope ();\n')
    print(f"gate_activity: scope markers in {len(owners)} modules: {' '.join(owners)}")
    return 0


# REFERENCE MONITORS
def write_references(arguments):
    modules = read_modules(arguments.files)
    gates, scopes, _ = read_log(arguments.log)
    if not gates:
        print("gate_activity: FAIL, the listing run elaborated no clock gate")
        return 1

    monitors = []
    problems = []
    for gate in sorted(gates):
        scope = owner(gate, scopes)
        if scope is None:
            problems.append(f"{gate} lies in no marked module")
            continue
        module = scopes[scope]
        inner = gate[len(scope) + 1:]

        if module == WRAPPER_MODULE:
            if inner not in WRAPPER_GATES:
                problems.append(f"{gate}: wrapper gate without a reference")
                continue
            if WRAPPER_GATES[inner] is not None:
                kind, flag = WRAPPER_GATES[inner]
                monitors.append((gate, kind, f"{gate}.clk", f"{gate}.gated_clk", within(scope, flag)))
            continue

        name = split_path(inner)[-1]
        match = re.fullmatch(r"u_(\w+)_gate", name)
        if not match:
            continue
        load = match.group(1) + "_load"
        blocks, vector = load_declaration(modules.get(module, ""), load)
        if blocks is None:
            continue
        components = split_path(inner)[:-1]
        path = [scope] + [component for component in components if base_name(component) in blocks]
        reference = ".".join(path + [load])

        # A vector of loads declared outside a generate loop holds one bit for each gate of the loop,
        # taken by the loop index.
        outside = [component for component in components if base_name(component) not in blocks and "[" in component]
        if vector and outside:
            reference += outside[-1][len(base_name(outside[-1])):]
        monitors.append((gate, "load", f"{gate}.clk", f"{gate}.gated_clk", reference))

    for scope, module in sorted(scopes.items()):
        if module != WRAPPER_MODULE:
            continue
        for pin, (macro_gate, flag) in MACRO_PINS.items():
            gate = f"{scope}.{macro_gate}"
            name = gate if gate in gates else f"{scope}.{pin}"
            monitors.append((name, "access", f"{scope}.clk", f"{scope}.{pin}", within(scope, flag)))

    with open(arguments.output, "w") as handle:
        handle.write("module gate_activity_references;\n")
        for index, (name, kind, clock, pulse, flag) in enumerate(monitors):
            handle.write(f"\n  gate_activity_reference #(\n"
                         f"    .NAME(\"{name}\"),\n"
                         f"    .KIND(\"{kind}\")\n"
                         f"  ) u_reference_{index} (\n"
                         f"    .clk      ({clock}),\n"
                         f"    .pulse    ({pulse}),\n"
                         f"    .reference({flag})\n"
                         f"  );\n")
        handle.write("\nendmodule\n")

    print(f"gate_activity: {len(gates)} gates listed, {len(monitors)} reference monitors written")
    for problem in problems:
        print(f"gate_activity: FAIL, {problem}")
    return 1 if problems else 0


# REPORT
def report(arguments):
    gates, scopes, references = read_log(arguments.log)
    with open(arguments.list_log, errors="replace") as handle:
        listed = {line.split()[2].rsplit(".", 1)[0] for line in handle if line.startswith(PREFIX + " gate ")}
    with open(arguments.log, errors="replace") as handle:
        passed = any(line.strip() == "BENCH PASS" for line in handle)

    failures = []
    if arguments.status != 0:
        failures.append(f"simulator exit {arguments.status}")
    if not passed:
        failures.append("the bench did not end with BENCH PASS")
    if not gates:
        failures.append("no clock gate was counted")
    if listed != set(gates):
        failures.append(f"{len(listed)} gates listed but {len(gates)} counted")

    rows = []
    for name in sorted(set(gates) | set(references)):
        gate = gates.get(name)
        reference = references.get(name)
        shown = name.removeprefix(arguments.strip)
        if gate is None and (reference["pulses"] == 0 and reference["references"] == 0):
            continue
        pulses = reference["pulses"] if reference else gate["pulses"]
        rate = f"{100.0 * gate['enabled'] / gate['cycles']:.2f}" if gate and gate["cycles"] else "-"
        kind = reference["kind"] if reference else "-"
        count = str(reference["references"]) if reference else "-"
        without_reference = str(reference["unexplained"]) if reference else "-"
        without_enable = str(gate["unexplained"]) if gate else "-"
        missed = str(reference["missed"]) if reference else "-"

        if gate is None:
            failures.append(f"{shown}: macro clock pin without a gate, {pulses} edges")
        elif gate["cycles"] == 0:
            failures.append(f"{shown}: no clock edge after reset")
        if gate and gate["unexplained"]:
            failures.append(f"{shown}: {gate['unexplained']} pulses with neither enable nor test_enable high")
        if reference and reference["unexplained"]:
            failures.append(f"{shown}: {reference['unexplained']} of {pulses} pulses with no {kind} before the edge")
        if reference and reference["missed"]:
            failures.append(f"{shown}: {reference['missed']} of {count} {kind} cycles without a pulse")
        rows.append((shown, str(pulses), kind, count, rate, without_reference,
                     without_enable, missed))

    header = ("gate", "pulses", "reference", "count", "enable %", "without reference", "without enable",
              "missed")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                       for column, cell in enumerate(row)) for row in [header] + rows]
    lines.append("")
    unreferenced = [row[0] for row in rows if row[2] == "-"]
    if unreferenced:
        lines.append(f"gate_activity: {len(unreferenced)} gates have no access or load and are held to their "
                     f"enable only: {' '.join(unreferenced)}")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures[:40]]
        if len(failures) > 40:
            lines.append(f"FAIL and {len(failures) - 40} more")
        lines.append(f"gate_activity: FAIL, {len(failures)} faults over {len(gates)} gates")
    else:
        lines.append(f"gate_activity: PASS, {len(gates)} gates, no pulse without its reference")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    scopes = commands.add_parser("scopes")
    scopes.add_argument("--output", required=True)
    scopes.add_argument("files", nargs="+")
    scopes.set_defaults(run=write_scopes)

    references = commands.add_parser("references")
    references.add_argument("--log", required=True)
    references.add_argument("--output", required=True)
    references.add_argument("files", nargs="+")
    references.set_defaults(run=write_references)

    summary = commands.add_parser("report")
    summary.add_argument("--log", required=True)
    summary.add_argument("--list-log", required=True)
    summary.add_argument("--status", type=int, default=0)
    summary.add_argument("--strip", default="gate_activity_tb.u_bench.")
    summary.add_argument("--output")
    summary.set_defaults(run=report)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
