#!/usr/bin/env python3

import argparse
import re
import sys

TOP = "psd_engine"
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
STRAP_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.001

# PORT TIMING IN FUNCTIONAL MODE
# The clocks carry no data arcs. test_mode and scan_en are held at 0 by case
# analysis. rst_n is bounded for setup only, because its hold check is false.
CLOCK = "clk"
UNTIMED = {"clk", "scan_clk", "test_mode", "scan_en"}
SETUP_ONLY = {"rst_n"}


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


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


def die_size(path):
    match = re.search(r"^export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", open(path).read(), re.M)
    if not match:
        raise ViewError(f"{path}: no DIE_AREA")
    x0, y0, x1, y1 = map(float, match.groups())
    return x1 - x0, y1 - y0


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
                rect = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise ViewError(f"{path}:{number}: RECT not understood")
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                raise ViewError(f"{path}:{number}: RECT outside a pin or obstruction")
    return macros


def check_lef(path, ports, die, faults):
    macros = read_lef(path)
    if list(macros) != [TOP]:
        raise ViewError(f"{path}: macros {sorted(macros)}, expected {TOP} alone")
    macro = macros[TOP]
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
            faults.append(f"{path}: {port} is {pin['direction']}, the RTL says {direction}")
        if not pin["shapes"]:
            faults.append(f"{path}: {port} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{path}: {port} has a shape on {layer}")
            if x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > width + TOLERANCE or y1 > height + TOLERANCE:
                faults.append(f"{path}: {port} has a shape outside the die")
    extra = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in ports)
    if extra:
        faults.append(f"{path}: signal pins that the RTL lacks: {' '.join(extra)}")

    straps = {}
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"{path}: no {use} pin {name}")
            continue
        straps[name] = sum(1 for layer, (x0, _, x1, _) in pin["shapes"]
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

    signal_pins = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    layers = sorted({layer for pin in pins.values() if pin["use"] == "SIGNAL" for layer, _ in pin["shapes"]})
    return (f"LEF {macro['size'][0]} x {macro['size'][1]} um, {signal_pins} signal pins on {' '.join(layers)}, "
            + ", ".join(f"{name} {count} straps" for name, count in straps.items()))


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


def parse_liberty(path):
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


def check_liberty(path, ports, faults):
    library = parse_liberty(path)
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[TOP]]:
        raise ViewError(f"{path}: cells {[cell.args for cell in cells]}, expected {TOP} alone")
    cell = cells[0]
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        pins.update({pin.args[0]: pin for pin in bus.find("pin")})

    arcs = 0
    for port, direction in ports.items():
        pin = pins.get(port)
        if pin is None:
            faults.append(f"{path}: no pin {port}")
            continue
        if pin.attributes.get("direction") != direction:
            faults.append(f"{path}: {port} is {pin.attributes.get('direction')}, the RTL says {direction}")
        kinds = {timing.attributes.get("timing_type") for timing in pin.find("timing")
                 if timing.attributes.get("related_pin") == CLOCK}
        arcs += len(pin.find("timing"))
        if port in UNTIMED:
            continue
        if direction == "input":
            wanted = {"setup_rising"} if port in SETUP_ONLY else {"setup_rising", "hold_rising"}
        else:
            wanted = {"rising_edge"}
        missing = wanted - kinds
        if missing:
            faults.append(f"{path}: {port} lacks {' '.join(sorted(missing))} to {CLOCK}")

    clock = pins.get(CLOCK)
    insertion = None
    if clock is None or clock.attributes.get("clock") != "true":
        faults.append(f"{path}: {CLOCK} is not a clock pin")
    else:
        trees = [timing for timing in clock.find("timing") if timing.attributes.get("timing_type") == "max_clock_tree_path"]
        if not trees:
            faults.append(f"{path}: {CLOCK} has no clock tree path")
        else:
            rise = trees[0].find("cell_rise")
            if not rise or "values" not in rise[0].complex:
                faults.append(f"{path}: {CLOCK} has no clock tree delays")
            else:
                insertion = float(rise[0].complex["values"][0][0].split(",")[0])
    try:
        voltage = float(library.attributes["nom_voltage"])
    except (KeyError, ValueError):
        raise ViewError(f"{path}: no nom_voltage")
    return voltage, insertion, arcs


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
def netlist_names(path, ports, faults):
    text = open(path).read()
    module = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ViewError(f"{path}: no module {TOP}")
    found = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                module.group(1), re.M):
        for bit in bits(name, None if not msb else int(msb), None if not lsb else int(lsb)):
            found[bit] = direction
    for port, direction in ports.items():
        if found.get(port) != direction:
            faults.append(f"{path}: port {port} is {found.get(port)}, the RTL says {direction}")
    instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", module.group(1), re.M))
    if not instances:
        raise ViewError(f"{path}: no instances")
    return instances


# SDC
def check_sdc(path, ports, instances, faults):
    text = open(path).read()
    clocks = re.findall(r"create_clock\s+-name\s+(\S+)", text)
    if not clocks:
        faults.append(f"{path}: no clock")
    if re.search(r"^\s*source\s", text, re.M):
        faults.append(f"{path}: sources another file")
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        for port in group.split():
            if port not in ports:
                faults.append(f"{path}: port {port} is not in the RTL")
    references = set()
    for group in re.findall(r"get_pins\s+\{([^}]*)\}", text):
        for pin in group.split():
            instance = pin.rsplit("/", 1)[0]
            references.add(instance)
            if instance not in instances:
                faults.append(f"{path}: instance {instance} is not in the netlist")
    return clocks, references


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the RTL top's ports and the die.")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--config", required=True, help="flow configuration with DIE_AREA")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    options = parser.parse_args()

    faults = []
    try:
        ports = rtl_ports(options.rtl)
        print(f"RTL {TOP}: {len(ports)} port bits")
        print(check_lef(options.lef, ports, die_size(options.config), faults))

        corners = []
        for path in options.lib:
            voltage, insertion, arcs = check_liberty(path, ports, faults)
            corners.append((voltage, insertion, path))
            print(f"Liberty {path}: {arcs} arcs on the ports, clock insertion {insertion} ns at {voltage} V")
        if len(corners) != 3 or len({voltage for voltage, _, _ in corners}) != 3:
            faults.append("Liberty: expected three corners of distinct voltage")
        elif None not in [insertion for _, insertion, _ in corners]:
            # One corner a session: the insertion must fall from slow (lowest voltage) to fast.
            ordered = [insertion for _, insertion, _ in sorted(corners)]
            if not ordered[0] > ordered[1] > ordered[2]:
                faults.append(f"Liberty: clock insertion {ordered} does not fall from slow to fast")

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

        instances = netlist_names(options.netlist, ports, faults)
        print(f"netlist {options.netlist}: {len(instances)} instances")
        for path in options.sdc:
            clocks, references = check_sdc(path, ports, instances, faults)
            print(f"SDC {path}: clocks {' '.join(clocks)}, {len(references)} reference instances")
    except (OSError, ViewError, IndexError, KeyError, ValueError) as error:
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
