#!/usr/bin/env python3

import argparse
import bisect
import hashlib
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

TOP = "psd_engine"
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
PIN_LAYERS = ("met3", "met4")
STRAP_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.001

# PORT TIMING BY MODE
# The clocks carry no data arcs. In func test_mode and scan_en are held at 0
# by case analysis, and rst_n is bounded for setup only, because its hold
# check is false. In shift test_mode is held at 1, so clk reaches no register
# and rst_n clears the registers directly on scan_clk. A held port must carry
# no arc at all, since sign-off times nothing from it.
MODES = {
    "func": {"clock": "clk", "untimed": {"clk", "scan_clk", "test_mode", "scan_en"}, "setup_only": {"rst_n"}},
    "shift": {"clock": "scan_clk", "untimed": {"clk", "scan_clk", "test_mode"}, "setup_only": set()},
}

# The models fold the recovery and removal checks of a reset input into its
# setup and hold arcs, so each arc is held to the worse of the pair.
FOLDED = {"recovery": "setup", "removal": "hold"}

# ARCS AGAINST SIGN-OFF
# Sign-off times each port from the reference register's clock arrival with
# the OCV derates, and then gives back the pessimism of the clock path that the
# reference register and the port's own register share. The arcs cannot know
# that credit, so sign-off's slack may exceed the arcs' by up to the derate
# spread over the reference arrival. The outside driver sees the pin's
# capacitance lumped in the model and a resistive wire in sign-off, so an
# input may also differ by up to its driver's load delay. Beyond those, the
# two may differ by SLACK_MARGIN alone.
SLACK_MARGIN = 0.05


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def pattern_regex(patterns):
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns) or "(?!)")


# PORT TABLE
def table_ports(path):
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not section:
        raise ViewError(f"{path}: no section Ports")
    rows = []
    for line in section.group(1).splitlines():
        if line.strip().startswith("* - "):
            rows.append([line.strip()[4:]])
        elif line.strip().startswith("- ") and rows:
            rows[-1].append(line.strip()[2:])
    if not rows or rows[0][:3] != ["Port", "Direction", "Width"]:
        raise ViewError(f"{path}: the Ports table has no Port, Direction and Width columns")
    ports = {}
    for row in rows[1:]:
        name, direction, width = row[0].strip("`"), row[1], int(row[2])
        if direction not in ("in", "out"):
            raise ViewError(f"{path}: {name} has direction {direction}")
        for bit in bits(name, None if width == 1 else width - 1, None if width == 1 else 0):
            ports[bit] = {"in": "input", "out": "output"}[direction]
    return ports


# RTL PORTS
def rtl_ports(path):
    text = open(path).read()
    header = re.search(rf"module\s+{TOP}\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        raise ViewError(f"{path}: no port list of module {TOP}")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            raise ViewError(f"{path}: port line not understood: {line}")
        direction, msb, lsb, name = match.groups()
        for bit in bits(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
            ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: no ports found")
    return ports


# DEF
def read_def_pins(path):
    text = []
    with open(path) as layout:
        for line in layout:
            text.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(text)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError(f"{path}: pin statement not understood: {statement.strip()[:60]}")
        name = words[1]
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ViewError(f"{path}: pin {name} is not placed")
            if place.group(3) != "N":
                raise ViewError(f"{path}: pin {name} has orientation {place.group(3)}, which the check does not read")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, ax, ay, bx, by in re.findall(
                    r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, tuple(round((value + offset) / scale, 3) for value, offset in
                                            ((int(ax), px), (int(ay), py), (int(bx), px), (int(by), py)))))
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1).lower() if direction else None, "shapes": shapes}
    return (x1 - x0, y1 - y0), pins


# LEF
def read_lef(path):
    macros = {}
    macro = pin = None
    pin_name = section = layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = macros.setdefault(words[1], {"size": None, "pins": {}, "obs": {}})
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin_name = words[1]
            pin = macro["pins"].setdefault(pin_name, {"direction": None, "use": "SIGNAL", "shapes": []})
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and words[1] == pin_name:
            pin = pin_name = section = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                rect = tuple(round(float(word), 3) for word in words[1:5])
            except ValueError:
                raise ViewError(f"{path}:{number}: RECT not understood")
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                raise ViewError(f"{path}:{number}: RECT outside a pin or obstruction")
    if list(macros) != [TOP]:
        raise ViewError(f"{path}: macros {sorted(macros)}, expected {TOP} alone")
    return macros[TOP]


def check_lef(path, ports, die, layout_pins, faults):
    macro = read_lef(path)
    width, height = die
    if macro["size"] is None or abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        faults.append(f"{path}: SIZE {macro['size']} differs from the die {width:.3f} x {height:.3f}")

    pins = macro["pins"]
    for port, direction in ports.items():
        pin = pins.get(port)
        if pin is None:
            faults.append(f"{path}: no pin {port}")
            continue
        if (pin["direction"] or "").lower() != direction:
            faults.append(f"{path}: {port} is {pin['direction']}, the port table says {direction}")
        if not pin["shapes"]:
            faults.append(f"{path}: {port} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer not in PIN_LAYERS:
                faults.append(f"{path}: {port} has a shape on {layer}")
            if x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > width + TOLERANCE or y1 > height + TOLERANCE:
                faults.append(f"{path}: {port} has a shape outside the die")
        placed = layout_pins.get(port)
        if placed is None:
            faults.append(f"{path}: {port} is not a pin of the layout")
        elif sorted(pin["shapes"]) != sorted(placed["shapes"]):
            faults.append(f"{path}: {port} at {describe(pin['shapes'])}, the layout has it at "
                          f"{describe(placed['shapes'])}")
    extra = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in ports)
    if extra:
        faults.append(f"{path}: signal pins that the port table lacks: {' '.join(extra)}")

    straps = {}
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"{path}: no {use} pin {name}")
            continue
        straps[name] = sorted((y0, y1) for layer, (x0, y0, x1, y1) in pin["shapes"]
                              if layer == STRAP_LAYER and x0 <= TOLERANCE and x1 >= width - TOLERANCE)
        if not straps[name]:
            faults.append(f"{path}: {name} has no {STRAP_LAYER} strap across the die")

    for layer in SIGNAL_LAYERS:
        covered = any(x0 <= TOLERANCE and y0 <= TOLERANCE and x1 >= width - TOLERANCE and y1 >= height - TOLERANCE
                      for x0, y0, x1, y1 in macro["obs"].get(layer, []))
        if not covered:
            faults.append(f"{path}: {layer} is not obstructed over the whole die")

    if macro["obs"].get(STRAP_LAYER):
        faults.append(f"{path}: {STRAP_LAYER} is obstructed, so the top level cannot cross between the straps")

    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    layers = {}
    for pin in signal.values():
        for layer in {layer for layer, _ in pin["shapes"]}:
            layers[layer] = layers.get(layer, 0) + 1
    summary = (f"LEF {macro['size'][0]} x {macro['size'][1]} um, {len(signal)} signal pins ("
               + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())) + "), "
               + ", ".join(f"{name} {len(found)} straps" for name, found in straps.items()))
    return macro, summary


def describe(shapes):
    return " ".join(f"{layer} ({x0}, {y0}) ({x1}, {y1})" for layer, (x0, y0, x1, y1) in sorted(shapes)) or "nowhere"


def centre(shapes):
    xs = [(x0 + x1) / 2 for _, (x0, _, x1, _) in shapes]
    ys = [(y0 + y1) / 2 for _, (_, y0, _, y1) in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def check_moved_pins(path, macro, reference_path, moved, faults):
    reference = read_lef(reference_path)["pins"]
    pins = macro["pins"]
    is_moved = pattern_regex(moved)
    axes = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        before = reference.get(name)
        if before is None:
            faults.append(f"{path}: {name} is not a pin of {reference_path}")
            continue
        if not is_moved.fullmatch(name):
            if sorted(pin["shapes"]) != sorted(before["shapes"]):
                faults.append(f"{path}: {name} has moved from {describe(before['shapes'])} to "
                              f"{describe(pin['shapes'])}")
            continue
        if sorted(pin["shapes"]) == sorted(before["shapes"]):
            faults.append(f"{path}: {name} stands in its place of {reference_path}, {describe(pin['shapes'])}")
            continue
        if len(pin["shapes"]) != 1 or len(before["shapes"]) != 1 or pin["shapes"][0][0] != before["shapes"][0][0]:
            faults.append(f"{path}: {name} is not one shape on the layer of its place in {reference_path}")
            continue
        (x, y), (old_x, old_y) = centre(pin["shapes"]), centre(before["shapes"])
        if abs(x - old_x) < TOLERANCE:
            axes[name] = ("y", (y + old_y) / 2)
        elif abs(y - old_y) < TOLERANCE:
            axes[name] = ("x", (x + old_x) / 2)
        else:
            faults.append(f"{path}: {name} has left its edge")
    if moved and not any(is_moved.fullmatch(name) for name in pins):
        faults.append(f"{path}: no pin matches {' '.join(moved)}")
    if not axes:
        return "moved pins: none in a mirrored slot"

    # The slots are mirror images of the old ones about one line, so a pin
    # whose own line differs from the others' is in a wrong slot.
    kind = statistics.mode(kind for kind, _ in axes.values())
    line = statistics.median(value for axis_kind, value in axes.values() if axis_kind == kind)
    for name, (axis_kind, value) in sorted(axes.items()):
        if axis_kind != kind or abs(value - line) > TOLERANCE:
            faults.append(f"{path}: {name} is not the mirror image of its place in {reference_path} about "
                          f"{kind} = {line:.3f} um")
    return f"moved pins: {len(axes)} mirrored about {kind} = {line:.3f} um, the others where {reference_path} has them"


def check_reference_straps(path, macro, reference_path, faults):
    reference = read_lef(reference_path)["pins"]
    counts = []
    for name in SUPPLIES:
        mine = sorted(shape for shape in macro["pins"].get(name, {}).get("shapes", []) if shape[0] == STRAP_LAYER)
        theirs = sorted(shape for shape in reference.get(name, {}).get("shapes", []) if shape[0] == STRAP_LAYER)
        if not theirs:
            faults.append(f"{reference_path}: {name} has no {STRAP_LAYER} strap to compare with")
        elif mine != theirs:
            moved = sorted(set(mine) ^ set(theirs))
            faults.append(f"{path}: {name} {STRAP_LAYER} straps differ from {reference_path}: {describe(moved[:4])}")
        counts.append(f"{name} {len(mine)}")
    return f"straps: {', '.join(counts)} {STRAP_LAYER} shapes where {reference_path} has them"


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path, text=None):
    if text is None:
        text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while (word := take()) != ";":
                    value.append(word)
                group.attributes[name] = " ".join(value).strip('"')
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word.strip('"'))
                after = take()
                if after == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.setdefault(name, []).append(args)
                else:
                    raise ViewError(f"{path}: {name}(...) is followed by {after}")
            else:
                raise ViewError(f"{path}: {name} followed by {mark}")

    if take() != "library" or take() != "(":
        raise ViewError(f"{path}: no library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        raise ViewError(f"{path}: library header not understood")
    library = Group("library", [name])
    body(library)
    return library


def liberty_pins(path, library):
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[TOP]]:
        raise ViewError(f"{path}: cells {[cell.args for cell in cells]}, expected {TOP} alone")
    pins = {pin.args[0]: pin for pin in cells[0].find("pin")}
    for bus in cells[0].find("bus"):
        pins.update({pin.args[0]: pin for pin in bus.find("pin")})
    return pins


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def lookup(library, table, point):
    # Linear in each index, and extrapolated beyond the first and last points.
    template = next((group for group in library.find("lu_table_template") if group.args == table.args), None)
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}") if template else None
        values = table.complex.get(f"index_{index}") or (template.complex.get(f"index_{index}") if template else None)
        if variable is None:
            break
        if variable not in point or not values:
            raise ViewError(f"{library.args[0]}: table {table.args} on {variable} not understood")
        axes.append((numbers(values[0][0]), point[variable]))
    rows = [numbers(row) for row in table.complex["values"][0]]

    def weights(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, bisect.bisect_right(axis, value) - 1))
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        low, high, share = weights(*axes[0])
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return row[low] + share * (row[high] - row[low])
    low, high, share = weights(*axes[0])
    first, second, part = weights(*axes[1])
    near = rows[low][first] + part * (rows[low][second] - rows[low][first])
    far = rows[high][first] + part * (rows[high][second] - rows[high][first])
    return near + share * (far - near)


def library_mode(path, library):
    name = library.args[0].removeprefix(f"{TOP}_")
    mode = next((mode for mode in MODES if mode != "func" and name.startswith(f"{mode}_")), "func")
    return mode, name.removeprefix(f"{mode}_") if mode != "func" else name


def check_liberty(path, library, mode, ports, faults):
    clock_name, untimed = MODES[mode]["clock"], MODES[mode]["untimed"]
    pins = liberty_pins(path, library)
    arcs = 0
    for port, direction in ports.items():
        pin = pins.get(port)
        if pin is None:
            faults.append(f"{path}: no pin {port}")
            continue
        if pin.attributes.get("direction") != direction:
            faults.append(f"{path}: {port} is {pin.attributes.get('direction')}, the port table says {direction}")
        kinds = {timing.attributes.get("timing_type") for timing in pin.find("timing")
                 if timing.attributes.get("related_pin") == clock_name}
        arcs += len(pin.find("timing"))
        if port in untimed:
            if port != clock_name and pin.find("timing"):
                faults.append(f"{path}: {port} has arcs, but mode {mode} times nothing from it")
            continue
        if direction == "input":
            wanted = {"setup_rising"} if port in MODES[mode]["setup_only"] else {"setup_rising", "hold_rising"}
        else:
            wanted = {"rising_edge"}
        missing = wanted - kinds
        if missing:
            faults.append(f"{path}: {port} lacks {' '.join(sorted(missing))} to {clock_name}")

    clock = pins.get(clock_name)
    insertion = None
    if clock is None or clock.attributes.get("clock") != "true":
        faults.append(f"{path}: {clock_name} is not a clock pin")
    else:
        trees = [timing for timing in clock.find("timing") if timing.attributes.get("timing_type") == "max_clock_tree_path"]
        if not trees:
            faults.append(f"{path}: {clock_name} has no clock tree path")
        else:
            rise = trees[0].find("cell_rise")
            if not rise or "values" not in rise[0].complex:
                faults.append(f"{path}: {clock_name} has no clock tree delays")
            else:
                insertion = numbers(rise[0].complex["values"][0][0])[0]
    try:
        voltage = float(library.attributes["nom_voltage"])
    except (KeyError, ValueError):
        raise ViewError(f"{path}: no nom_voltage")
    return voltage, insertion, arcs


# SIGN-OFF
def signoff_run(directory, layout):
    report = Path(directory) / "report.json"
    inputs = json.loads(report.read_text()).get("inputs", {})
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if inputs.get(layout) != digest:
        raise ViewError(f"{report}: the run did not time {layout} as it stands now (sha256 {digest[:12]})")


def signoff_facts(path, clock):
    facts = {"slack": {}, "delay": {}, "derate": {}, "uncertainty": {}, "period": None, "reference": None}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack":
            check, slack, end, start = words[2], float(words[4]), words[5], words[6]
            port = end if check.startswith("output") else start
            check = FOLDED.get(check, check)
            key = (port, check)
            facts["slack"][key] = min(facts["slack"].get(key, slack), slack)
        elif words[0] == "reference" and words[1] == clock:
            facts["reference"] = float(words[3])
        elif words[0] == "clock" and words[1] == clock:
            facts["period"] = float(words[2])
        elif words[0] == "sdc" and words[1] == "set_clock_uncertainty" and words[-1] == clock:
            facts["uncertainty"][words[2]] = float(words[3])
        elif words[0] == "sdc" and words[1] == "set_timing_derate" and len(words) == 4:
            facts["derate"][words[2]] = float(words[3])
        elif words[0] == "sdc" and words[1] in ("set_input_delay", "set_output_delay") and "-reference_pin" in words:
            side = "max" if "-max" in words else "min"
            facts["delay"][(words[-1].removeprefix("ports:"), side)] = float(words[2])
    if None in (facts["reference"], facts["period"]) or len(facts["derate"]) != 2 or len(facts["uncertainty"]) != 2:
        raise ViewError(f"{path}: no reference arrival, period, uncertainty or derates of {clock}")
    return facts


def kit_cell(path, name):
    text = open(path).read()
    start = text.find(f'cell ("{name}")')
    if start < 0:
        raise ViewError(f"{path}: no cell {name}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return parse_liberty(path, text[:text.index("cell (")] + text[start:end + 1] + "\n}\n")


def check_arcs(path, library, corner, clock, facts, kit_path, environment, faults):
    if library.complex.get("capacitive_load_unit") != [["1", "pF"]]:
        raise ViewError(f"{path}: capacitance is not in pF")
    kit = kit_cell(kit_path, environment["driver"])
    output = next((pin for pin in kit.find("cell")[0].find("pin") if pin.attributes.get("direction") == "output"), None)
    if output is None or not output.find("timing"):
        raise ViewError(f"{kit_path}: {environment['driver']} has no output arc")
    driver = output.find("timing")[0]

    def drive(load):
        # The driving cell adds its load-dependent delay only.
        loaded = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        empty = {"input_net_transition": 0.0, "total_output_net_capacitance": 0.0}
        delays = [lookup(kit, driver.find(kind)[0], loaded) - lookup(kit, driver.find(kind)[0], empty)
                  for kind in ("cell_rise", "cell_fall")]
        slew = max(lookup(kit, driver.find(kind)[0], loaded) for kind in ("rise_transition", "fall_transition"))
        return min(delays), max(delays), slew

    pins = liberty_pins(path, library)
    period, reference = facts["period"], facts["reference"]
    late, early = facts["derate"]["-late"], facts["derate"]["-early"]
    setup_margin, hold_margin = facts["uncertainty"]["-setup"], facts["uncertainty"]["-hold"]
    credit = (late - early) * reference
    clock_early, clock_late, clock_slew = drive(float(pins[clock].attributes.get("capacitance", 0)))
    load = environment["load_ff"] / 1000

    differences = []
    worst = {}
    for port, pin in sorted(pins.items()):
        capacitance = float(pin.attributes.get("capacitance", 0))
        timings = [timing for timing in pin.find("timing") if timing.attributes.get("related_pin") == clock]
        if pin.attributes.get("direction") == "input":
            fastest, slowest, slew = drive(capacitance)
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slew}
            wanted = (("setup", "max", "setup_rising", None), ("hold", "min", "hold_rising", None))
        else:
            fastest = slowest = 0.0
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load + capacitance}
            wanted = (("output setup", "max", "rising_edge", False), ("output hold", "min", "rising_edge", True))

        for check, side, timing_type, early_times in wanted:
            groups = [timing for timing in timings if timing.attributes.get("timing_type") == timing_type]
            # Early clock-to-output times stand in the groups with an sdf_cond.
            if early_times is not None and any("sdf_cond" in group.attributes for group in groups):
                groups = [group for group in groups if ("sdf_cond" in group.attributes) == early_times]
            kinds = ("cell_rise", "cell_fall") if early_times is not None else ("rise_constraint", "fall_constraint")
            values = [lookup(library, group.find(kind)[0], point) for group in groups for kind in kinds
                      if group.find(kind)]
            budget = facts["delay"].get((port, side))
            slack = facts["slack"].get((port, check))
            if not values or budget is None:
                continue
            if slack is None:
                faults.append(f"{path}: sign-off has no {check} slack on {port}")
                continue

            if check == "setup":
                predicted = period - setup_margin + clock_early - late * reference - budget - slowest - max(values)
                low, high = -SLACK_MARGIN, credit + slowest + SLACK_MARGIN
            elif check == "hold":
                predicted = early * reference + budget + fastest - clock_late - max(values) - hold_margin
                low, high = -fastest - SLACK_MARGIN, credit + SLACK_MARGIN
            elif check == "output setup":
                predicted = period - setup_margin + early * reference - budget - clock_late - max(values)
                low, high = -SLACK_MARGIN, credit + SLACK_MARGIN
            else:
                predicted = clock_early + min(values) - late * reference - budget - hold_margin
                low, high = -SLACK_MARGIN, credit + SLACK_MARGIN
            difference = slack - predicted
            differences.append(difference)
            kind = "hold" if side == "min" else "setup"
            for source, value in (("sign-off", slack), ("arcs", predicted)):
                if (kind, source) not in worst or value < worst[(kind, source)][0]:
                    worst[(kind, source)] = (value, port)
            if not low <= difference <= high:
                faults.append(f"{path}: {check} on {port}, sign-off {slack:.3f} ns, the arcs give {predicted:.3f} ns, "
                              f"{difference:+.3f} ns outside {low:+.3f} to {high:+.3f}")
    if not differences:
        faults.append(f"{path}: no arc was compared with sign-off at {corner}")
        return "no arcs compared"
    lowest = "; ".join(f"worst {kind} {worst[(kind, 'arcs')][0]:.3f} ns by the arcs ({worst[(kind, 'arcs')][1]}), "
                       f"{worst[(kind, 'sign-off')][0]:.3f} ns at sign-off ({worst[(kind, 'sign-off')][1]})"
                       for kind in ("setup", "hold") if (kind, "arcs") in worst)
    return (f"{len(differences)} port checks against sign-off, differences {min(differences):+.3f} to "
            f"{max(differences):+.3f} ns; {lowest}")


# SPEF
def check_spef(path, ports, faults):
    names = {}
    found = {}
    total = 0.0
    nets = 0
    design = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                total += float(words[2])
                nets += 1
            elif section == "map" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip():
                words = line.split()
                found[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    if design != TOP:
        faults.append(f"{path}: design {design}, expected {TOP}")
    if not nets:
        faults.append(f"{path}: no nets")
    wanted = {"input": "I", "output": "O", "inout": "B"}
    for port, direction in ports.items():
        if found.get(port) != wanted[direction]:
            faults.append(f"{path}: port {port} is {found.get(port)}, expected {wanted[direction]}")
    return nets, total


# NETLIST
def plain_name(text):
    return text.strip().removeprefix("\\")


def read_netlist(path):
    text = open(path).read()
    module = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"{path}: no module {TOP}")
    ports = {}
    instances = {}
    assigns = set()
    physical = 0
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", statement)
        if declaration:
            direction, msb, lsb, port = declaration.groups()
            for bit in bits(port, None if not msb else int(msb), None if not lsb else int(lsb)):
                ports[bit] = direction
            continue
        if not statement or statement.startswith(("(", "wire ", "wire\n", "reg ")):
            continue
        if statement.startswith("assign "):
            assigns.add(" ".join(statement.split()))
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise ViewError(f"{path}: statement not understood: {statement[:60]}")
        master, instance_name, body = instance.groups()
        pins = {pin: plain_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        if not pins:
            physical += 1
            continue
        instances[plain_name(instance_name)] = (master, pins)
    if not instances:
        raise ViewError(f"{path}: no instances")
    return ports, instances, assigns, physical


def check_netlist(path, final_path, ports, faults):
    found, instances, assigns, _ = read_netlist(path)
    for port, direction in ports.items():
        if found.get(port) != direction:
            faults.append(f"{path}: port {port} is {found.get(port)}, the port table says {direction}")
    _, final, final_assigns, physical = read_netlist(final_path)
    missing = sorted(set(final) - set(instances))
    extra = sorted(set(instances) - set(final))

    # The flow writes its final netlist without the masters that it takes for
    # physical only, the antenna diodes among them, and drops each such master
    # whole. Our netlist keeps them, because the SPEF joins their pins.
    final_masters = {master for master, _ in final.values()}
    left_out = {}
    for item in extra:
        if instances[item][0] not in final_masters:
            left_out[instances[item][0]] = left_out.get(instances[item][0], 0) + 1
    extra = [item for item in extra if instances[item][0] in final_masters]
    for label, names, source in (("lacks", missing, final), ("adds", extra, instances)):
        if names:
            listed = ", ".join(f"{item} ({source[item][0]})" for item in names[:5])
            faults.append(f"{path}: {label} {len(names)} instance{'s' if len(names) > 1 else ''} of {final_path}: {listed}"
                          + (" and more" if len(names) > 5 else ""))
    changed = [item for item in sorted(set(final) & set(instances)) if final[item] != instances[item]]
    for item in changed[:5]:
        faults.append(f"{path}: {item} is {instances[item][0]} {instances[item][1]}, "
                      f"{final_path} has {final[item][0]} {final[item][1]}")
    if len(changed) > 5:
        faults.append(f"{path}: {len(changed) - 5} more instances differ from {final_path}")
    if assigns != final_assigns:
        faults.append(f"{path}: {len(assigns ^ final_assigns)} assign statements differ from {final_path}")
    kept = " and ".join(f"{count} {master}" for master, count in sorted(left_out.items()))
    return (f"netlist {path}: {len(instances)} instances, {final_path} {len(final)} and {physical} unconnected"
            + (f", and it leaves out {kept}" if kept else ""))


# SDC
def check_sdc(path, mode, ports, instances, limit, clocks, faults):
    text = open(path).read()
    own_clocks = re.findall(r"create_clock\s+-name\s+(\S+)", text)
    if not own_clocks:
        faults.append(f"{path}: no clock")
    if re.search(r"^\s*source\s", text, re.M):
        faults.append(f"{path}: sources another file")
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        for port in group.split():
            if port not in ports:
                faults.append(f"{path}: port {port} is not in the port table")
    references = set()
    for group in re.findall(r"get_pins\s+\{([^}]*)\}", text):
        for pin in group.split():
            instance = pin.rsplit("/", 1)[0]
            references.add(instance)
            if instance not in instances:
                faults.append(f"{path}: instance {instance} is not in the netlist")

    # PORT BUDGETS
    held = set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{([^}]*)\}\]", text))
    budgets = {}
    unreferenced = set()
    for kind, value, options, group in re.findall(
            r"^set_(input|output)_delay\s+(\S+)\s+(.*?)\[get_ports\s+\{([^}]*)\}\]\s*$", text, re.M):
        for port in group.split():
            if "-reference_pin" not in options:
                unreferenced.add(port)
                continue
            for side in ("max", "min"):
                if f"-{side}" in options or ("-max" not in options and "-min" not in options):
                    budgets[(port, side)] = float(value)
    for port, direction in ports.items():
        if direction == "input" and (port in clocks or port in held or port in unreferenced):
            continue
        low, high = limit["input_ns" if direction == "input" else "output_ns"]
        for side, wanted in (("min", low), ("max", high)):
            value = budgets.get((port, side))
            if value is None or abs(value - wanted) > TOLERANCE:
                faults.append(f"{path}: {port} has {side} {direction} delay {value} from the mean clock arrival, "
                              f"the limits give {wanted}")
    budget_text = (f"in {limit['input_ns'][1]} ns, out {limit['output_ns'][1]} ns"
                   + (f", {' '.join(sorted(unreferenced))} from the pin" if unreferenced else ""))
    return f"SDC {mode} {path}: clocks {' '.join(own_clocks)}, {len(references)} reference instances, {budget_text}"


def port_limit(limits, mode, path):
    for entry in limits.get("timing", {}).get("port", []):
        if mode in entry.get("modes", []) and entry.get("name") == "*":
            return entry
    raise ViewError(f"{path}: no [[timing.port]] for all ports in mode {mode}")


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the port table, the layout and sign-off.")
    parser.add_argument("--ports", required=True, help="interface note with the Ports table")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-lef", help="abstract whose pin places the others keep")
    parser.add_argument("--moved", nargs="+", default=[], help="pins that leave their reference place")
    parser.add_argument("--reference-straps", action="store_true", help="hold the supply straps to the reference too")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run of the same DEF")
    parser.add_argument("--kit-lib", required=True, help="folder of the kit's Liberty files by corner")
    options = parser.parse_args()

    faults = []
    try:
        ports = table_ports(options.ports)
        print(f"port table {options.ports}: {len(ports)} port bits")
        rtl = rtl_ports(options.rtl)
        if rtl != ports:
            differing = sorted(set(rtl.items()) ^ set(ports.items()))
            faults.append(f"{options.rtl}: ports differ from the port table: {differing[:6]}")

        die, layout_pins = read_def_pins(options.layout)
        macro, summary = check_lef(options.lef, ports, die, layout_pins, faults)
        print(summary)
        if options.reference_lef:
            print(check_moved_pins(options.lef, macro, options.reference_lef, options.moved, faults))
            if options.reference_straps:
                print(check_reference_straps(options.lef, macro, options.reference_lef, faults))

        limits = tomllib.loads(Path(options.limits).read_text())
        signoff_run(options.signoff, options.layout)
        modes = dict(entry.split("=", 1) for entry in options.sdc)
        corners = {mode: [] for mode in modes}
        for path in options.lib:
            library = parse_liberty(path)
            mode, corner = library_mode(path, library)
            clock = MODES[mode]["clock"]
            voltage, insertion, arcs = check_liberty(path, library, mode, ports, faults)
            corners.setdefault(mode, []).append((voltage, insertion, path))
            facts = signoff_facts(Path(options.signoff) / "timing" / mode / corner / "sta.tsv", clock)
            kit = Path(options.kit_lib) / f"sky130_fd_sc_hd__{corner}.lib"
            compared = check_arcs(path, library, corner, clock, facts, kit, port_limit(limits, mode, options.limits),
                                  faults)
            print(f"Liberty {path}: {arcs} arcs on the ports, {clock} insertion {insertion} ns at {voltage} V, "
                  f"{compared}")
        for mode, found in sorted(corners.items()):
            if len(found) != 3 or len({voltage for voltage, _, _ in found}) != 3:
                faults.append(f"Liberty: expected three corners of distinct voltage in mode {mode}, found {len(found)}")
            elif None not in [insertion for _, insertion, _ in found]:
                # One corner a session: the insertion must fall from slow (lowest voltage) to fast.
                ordered = [insertion for _, insertion, _ in sorted(found)]
                if not ordered[0] > ordered[1] > ordered[2]:
                    faults.append(f"Liberty: {mode} clock insertion {ordered} does not fall from slow to fast")

        loads = []
        for path in options.spef:
            nets, total = check_spef(path, ports, faults)
            loads.append((total, path))
            print(f"SPEF {path}: {nets} nets, {total:.3f} pF")
        rank = {"ss": 0, "tt": 1, "ff": 2}
        ranked = sorted(loads, key=lambda load: next((value for key, value in rank.items() if f"_{key}_" in load[1]), 9))
        if [next((key for key in rank if f"_{key}_" in path), None) for _, path in ranked] != ["ss", "tt", "ff"]:
            faults.append("SPEF: expected one file each for ss, tt and ff")
        elif not ranked[0][0] > ranked[1][0] > ranked[2][0]:
            faults.append("SPEF: wire capacitance does not fall from max to min rules")

        print(check_netlist(options.netlist, options.final_netlist, ports, faults))
        _, instances, _, _ = read_netlist(options.netlist)
        clocks = set()
        for path in modes.values():
            clocks.update(re.findall(r"create_clock\s.*\[get_ports\s+\{([^}]*)\}\]", open(path).read()))
        for mode, path in modes.items():
            print(check_sdc(path, mode, ports, instances, port_limit(limits, mode, options.limits), clocks,
                            faults))
    except (OSError, ViewError, IndexError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL views: {error}")
        return 1

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL views: {len(faults)} faults")
        return 1
    print("PASS views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
