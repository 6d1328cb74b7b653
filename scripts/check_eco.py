#!/usr/bin/env python3

import argparse
import re
import sys
from concurrent.futures import ProcessPoolExecutor

from scan_chains import BUFFER, INVERTER, NetlistError, read_report, trace_chains

CHANGE_LIMIT = 0.02
CHAIN_COUNT = 8
KIT_CELL = "sky130_fd_sc_hd__"
SRAM = re.compile(r"sky130_sram_")
SPACER = re.compile(r"sky130_\w+__(fill|decap|tapvpwrvgnd)_\w+$")
MUX = re.compile(r"sky130_fd_sc_hd__mux2i?_\d+$")
DRIVE_PINS = re.compile(r"drv_strobe$|drv_data\[\d+\]$")
DRIVE_PIN_COUNT = 33
CLOCK_PORTS = ("clk", "scan_clk")
MACRO_CLOCK_PIN = "clk0"  # port 1 is clocked only in the transform RAM
FLOP_OUTPUTS = {"Q", "Q_N"}

# The east frontage lies between the south row's top edge and the north row's
# bottom edge, found from these two macros as the pin script finds it.
SOUTH_MACRO = "u_ring_ram"
NORTH_MACRO = "u_coef_ram"

# DEF orientations as transforms of a shape about its placement point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

COMPONENT = re.compile(r"^ +- (\S+) (\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_HEAD = re.compile(r"(\S+) \+ NET (\S+)")
PIN_LAYER = re.compile(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
NET = re.compile(r"^ +- (\S+)([^+;]*)", re.M)
TERMINAL = re.compile(r"\( (\S+) (\S+) \)")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    if start < 0:
        raise InputError(f"{path}: no {name} section")
    head_end = text.find(";", start)
    count = text[start + len(name) + 2:head_end]
    if head_end < 0 or not count.strip().isdigit():
        raise InputError(f"{path}: unparsed {name} header")
    end = text.find(f"\nEND {name}", head_end)
    if end < 0:
        raise InputError(f"{path}: {name} section has no end")
    return int(count), text[head_end + 1:end + 1]


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no units or die area")
    design = {"path": path, "units": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}

    # COMPONENTS
    count, body = section(text, "COMPONENTS", path)
    components = {}
    for match in COMPONENT.finditer(body):
        place = PLACEMENT.search(match.group(3))
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None)
        components[unescape(match.group(1))] = (match.group(2),) + location
    if len(components) != count:
        raise InputError(f"{path}: {len(components)} of {count} components read")
    design["components"] = components

    # PINS
    # Each pin becomes the set of its shapes, placed and turned, with their layers.
    count, body = section(text, "PINS", path)
    pins = {}
    for chunk in re.split(r"^ +- ", body, flags=re.M)[1:]:
        head = PIN_HEAD.match(chunk)
        if not head:
            raise InputError(f"{path}: unparsed pin {chunk[:40]!r}")
        ports = chunk.split("+ PORT")
        shapes = set()
        for port in ports[1:] if len(ports) > 1 else ports:
            place = PLACEMENT.search(port)
            layers = PIN_LAYER.findall(port)
            if not place or not layers or place.group(3) not in ORIENT:
                raise InputError(f"{path}: pin {head.group(1)} has a port without a placed shape")
            x, y, turn = int(place.group(1)), int(place.group(2)), ORIENT[place.group(3)]
            for layer, *corners in layers:
                x0, y0 = turn(int(corners[0]), int(corners[1]))
                x1, y1 = turn(int(corners[2]), int(corners[3]))
                shapes.add((layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
        direction = re.search(r"\+ DIRECTION (\S+)", chunk)
        pins[head.group(1)] = {"net": unescape(head.group(2)), "shapes": frozenset(shapes),
                               "direction": direction.group(1).lower() if direction else None}
    if len(pins) != count:
        raise InputError(f"{path}: {len(pins)} of {count} pins read")
    design["pins"] = pins

    # NETS
    # Only the connections are read, the wiring is skipped.
    count, body = section(text, "NETS", path)
    nets = {}
    for match in NET.finditer(body):
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in TERMINAL.findall(match.group(2))]
    if len(nets) != count:
        raise InputError(f"{path}: {len(nets)} of {count} nets read")
    design["nets"] = nets
    return design


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        try:
            stream = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "outputs": set(), "clocks": set()}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    cells[macro]["outputs"].add(pin)
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    cells[macro]["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = pin = None
                    elif words[1] == pin:
                        pin = None
    if not cells:
        raise InputError("no cells in the LEF files")
    return cells


class Layout:
    """Connectivity, flops and clock nets of one DEF."""

    def __init__(self, design, cells):
        self.design = design
        self.components = design["components"]
        unknown = sorted({c[0] for c in self.components.values()} - set(cells))
        if unknown:
            raise InputError(f"{design['path']}: masters without a LEF view, first {unknown[0]}")
        self.cells = cells

        # CONNECTIVITY
        self.pins_of = {name: {} for name in self.components}
        self.driver, self.loads = {}, {}
        self.port_net = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                if inst not in self.components:
                    raise InputError(f"{design['path']}: net {net} names a missing instance {inst}")
                self.pins_of[inst][pin] = net
                if pin in cells[self.components[inst][0]]["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

        # FLOPS
        self.flops = {}
        for name, (master, *_) in self.components.items():
            view = cells[master]
            if view["clocks"] and view["outputs"] & FLOP_OUTPUTS:
                clock_pin = sorted(view["clocks"])[0]
                self.flops[name] = self.pins_of[name].get(clock_pin)

        # CLOCK NETS
        # Traced from the clock ports through buffers, inverters, the clock mux
        # and the clock gates, up to the register and macro clock pins.
        self.clock_nets = set()
        frontier = [self.port_net[port] for port in CLOCK_PORTS if port in self.port_net]
        while frontier:
            net = frontier.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for inst, pin in self.loads.get(net, []):
                for out in self.passes(inst, pin):
                    if out in self.pins_of[inst]:
                        frontier.append(self.pins_of[inst][out])
        self.tree = {self.driver[net][0] for net in self.clock_nets if net in self.driver}

    def passes(self, inst, pin):
        master = self.components[inst][0]
        view = self.cells[master]
        if "GCLK" in view["outputs"] and pin in view["clocks"]:
            return ["GCLK"]
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            return sorted(view["outputs"])
        if MUX.match(master) and pin in ("A0", "A1"):
            return sorted(view["outputs"])
        return []

    def macros(self):
        return {name: c for name, c in self.components.items() if SRAM.match(c[0])}

    def chains(self):
        ports = {name: pin["direction"] for name, pin in self.design["pins"].items()}
        aliases = []
        for name, pin in self.design["pins"].items():
            net = pin["net"]
            if net != name and pin["direction"] == "output":
                aliases.append((name, net))
            elif net != name and pin["direction"] == "input":
                aliases.append((net, name))
        instances = {name: (self.components[name][0], pins) for name, pins in self.pins_of.items()}
        return trace_chains(ports, instances, aliases, CHAIN_COUNT)


class Report:
    def __init__(self):
        self.results = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.results.append(ok)


def first(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check_cells(report, rev_a, rev_b):
    standard = [n for n, c in rev_a.components.items() if c[0].startswith(KIT_CELL) and not SPACER.match(c[0])]

    def changeable(layout):
        return {n: c for n, c in layout.components.items() if not SRAM.match(c[0]) and not SPACER.match(c[0])}

    before, after = changeable(rev_a), changeable(rev_b)
    added = set(after) - set(before)
    removed = set(before) - set(after)
    common = set(before) & set(after)
    resized = {n for n in common if before[n][0] != after[n][0]}
    moved = {n for n in common if before[n][1:3] != after[n][1:3] or before[n][1] is None}
    turned = {n for n in common if before[n][3] != after[n][3]}
    changed = added | removed | resized | moved | turned
    limit = int(CHANGE_LIMIT * len(standard))
    share = len(changed) / len(standard) if standard else 1.0
    report.check("changed cells", bool(standard) and len(changed) <= limit,
                 f"{len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(turned)} turned, "
                 f"{len(resized)} resized, {len(changed)} changed of {len(standard)} standard cells "
                 f"({share:.2%}, limit {limit})")
    for label, names in (("moved", moved), ("turned", turned), ("resized", resized), ("removed", removed)):
        if names:
            print(f"     {label} {first(names)}")


def check_macros(report, rev_a, rev_b):
    before, after = rev_a.macros(), rev_b.macros()
    differ = {n for n in set(before) | set(after) if before.get(n) != after.get(n)}
    report.check("SRAMs in place", bool(before) and not differ,
                 f"{len(before) - len(differ & set(before))} of {len(before)} SRAMs keep master, place and orientation"
                 + (f", changed {first(differ)}" if differ else ""))


def frontage(layout):
    boxes = {}
    for name, (master, x, y, orient) in layout.macros().items():
        width, height = layout.cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        units = layout.design["units"]
        boxes[name.split(".")[0]] = (x, y, x + round(width * units), y + round(height * units))
    if SOUTH_MACRO not in boxes or NORTH_MACRO not in boxes:
        raise InputError(f"{layout.design['path']}: no {SOUTH_MACRO} or {NORTH_MACRO} macro")
    return boxes[SOUTH_MACRO][3], boxes[NORTH_MACRO][1]


def check_pins(report, rev_a, rev_b):
    before, after = rev_a.design["pins"], rev_b.design["pins"]
    units = rev_a.design["units"]
    drive = {n for n in before if DRIVE_PINS.match(n)}
    others = set(before) - drive
    differ = {n for n in others if after.get(n) is None or after[n]["shapes"] != before[n]["shapes"]}
    extra = set(after) - set(before)
    report.check("other pins", bool(others) and not differ and not extra,
                 f"{len(others) - len(differ)} of {len(others)} pins other than the drive port keep layer and shape"
                 + (f", changed {first(differ)}" if differ else "") + (f", new {first(extra)}" if extra else ""))

    # DRIVE PINS
    south, north = frontage(rev_a)
    middle = (south + north) / 2
    east = rev_b.design["die"][2]
    shapes = [s for n in drive if n in after for s in after[n]["shapes"]]
    missing = {n for n in drive if n not in after}
    off_edge = {n for n in drive if n in after and any(s[3] != east for s in after[n]["shapes"])}
    outside = {n for n in drive if n in after and any(s[2] <= middle or s[4] >= north for s in after[n]["shapes"])}
    taken = [s for n in others if n in after for s in after[n]["shapes"]]
    shared = {n for n in drive if n in after and any(overlap(s, t) for s in after[n]["shapes"] for t in taken)}
    span = (f"y {min(s[2] for s in shapes) / units:.3f} to {max(s[4] for s in shapes) / units:.3f} um"
            if shapes else "no shapes")
    report.check("drive pins", len(drive) == DRIVE_PIN_COUNT and not (missing | off_edge | outside | shared),
                 f"{len(drive)} pins, {span}, north half {middle / units:.3f} to {north / units:.3f} um, "
                 f"{len(off_edge)} off the east edge, {len(outside)} outside the north half, "
                 f"{len(shared)} on another pin" + (f", missing {first(missing)}" if missing else ""))


def overlap(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def clock_coverage(layout):
    """Register and SRAM clock pins that the tracing from the clock ports does not reach."""
    loose = [n for n, net in layout.flops.items() if net not in layout.clock_nets]
    loose += [n for n in layout.macros() if layout.pins_of[n].get(MACRO_CLOCK_PIN) not in layout.clock_nets]
    return loose


def check_clocks(report, rev_a, rev_b):
    loose = clock_coverage(rev_a)
    if not rev_a.clock_nets or not rev_a.flops or loose:
        report.check("clock leaves", False, f"rev A: {len(rev_a.clock_nets)} clock nets traced, "
                     f"{len(loose)} clock pins off them {first(loose)}")
        report.check("clock tree", False, "not measured, the rev A clock nets are incomplete")
        return

    # CLOCK LEAVES
    off_tree = {n for n, net in rev_b.flops.items() if net not in rev_a.clock_nets}
    lost = {n for n in rev_a.flops if n not in rev_b.flops}
    moved = {n for n, net in rev_a.flops.items() if n in rev_b.flops and rev_b.flops[n] != net}
    new = set(rev_b.flops) - set(rev_a.flops)
    report.check("clock leaves", not (off_tree | lost | moved),
                 f"{len(rev_b.flops)} rev B flops ({len(new)} new), {len(off_tree)} off rev A's clock nets, "
                 f"{len(rev_a.flops) - len(lost | moved)} of {len(rev_a.flops)} rev A flops keep their clock net"
                 + (f", off {first(off_tree)}" if off_tree else "")
                 + (f", changed {first(lost | moved)}" if lost | moved else ""))

    # CLOCK TREE
    # A tree cell keeps its master, place, orientation and every connection.
    changed = {n for n in rev_a.tree if rev_b.components.get(n) != rev_a.components[n]
               or rev_b.pins_of.get(n) != rev_a.pins_of[n]}
    new_drivers = rev_b.tree - rev_a.tree
    new_nets = rev_b.clock_nets - rev_a.clock_nets
    gates = sum(1 for n in rev_a.tree if "GCLK" in rev_a.cells[rev_a.components[n][0]]["outputs"])
    muxes = sum(1 for n in rev_a.tree if MUX.match(rev_a.components[n][0]))
    report.check("clock tree", not (changed | new_drivers | new_nets),
                 f"{len(rev_a.tree) - len(changed)} of {len(rev_a.tree)} tree cells ({muxes} clock mux, {gates} clock "
                 f"gates) unchanged on {len(rev_a.clock_nets)} clock nets, {len(new_drivers)} new cells driving "
                 f"clock nets, {len(new_nets)} new clock nets"
                 + (f", changed {first(changed)}" if changed else "")
                 + (f", new {first(new_drivers | new_nets)}" if new_drivers | new_nets else ""))


def check_chains(report, rev_a, rev_b, records):
    try:
        before = rev_a.chains()
        after = rev_b.chains()
    except NetlistError as error:
        report.check("scan chains", False, f"tracing failed: {error}")
        return

    problems = []
    for label, chains, path in (("rev A", before, records[0]), ("rev B", after, records[1])):
        if path is None:
            continue
        try:
            recorded = read_report(path)
        except (OSError, NetlistError, ValueError) as error:
            problems.append(f"{label} record: {error}")
            continue
        for index, (_, _, flops, _) in enumerate(chains):
            if index not in recorded or recorded[index][1] != flops or recorded[index][0] != len(flops):
                problems.append(f"{label} chain {index} differs from {path}")

    inserted = {}
    for index, ((_, _, old, old_inverted), (_, _, new, new_inverted)) in enumerate(zip(before, after)):
        kept = [f for f in new if f in rev_a.components]
        if kept != old or old_inverted != new_inverted:
            problems.append(f"chain {index} does not keep rev A's {len(old)} flops in order")
        added = [f for f in new if f not in rev_a.components]
        if added:
            inserted[index] = added
    new_flops = set(rev_b.flops) - set(rev_a.flops)
    unchained = new_flops - {f for added in inserted.values() for f in added}
    if unchained:
        problems.append(f"new flops on no chain: {first(unchained)}")
    kept_count = sum(len(chain[2]) for chain in before)
    places = ", ".join(f"chain {index}: {len(added)}" for index, added in sorted(inserted.items()))
    report.check("scan chains", kept_count > 0 and not problems,
                 f"{len(after)} chains, {kept_count} rev A flops, "
                 f"{sum(len(a) for a in inserted.values())} new flops inserted ({places or 'none'})"
                 + (f", {'; '.join(problems[:3])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev-a", required=True, help="rev A's final DEF")
    parser.add_argument("--rev-b", required=True, help="rev B's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--record-a", help="rev A's scan chain record")
    parser.add_argument("--record-b", help="rev B's scan chain record")
    args = parser.parse_args()

    report = Report()
    try:
        cells = read_lef(args.lef)
        with ProcessPoolExecutor(max_workers=2) as pool:
            designs = list(pool.map(read_def, (args.rev_a, args.rev_b)))
        rev_a, rev_b = (Layout(design, cells) for design in designs)
    except InputError as error:
        print(f"FAIL input: {error}")
        print("FAIL eco: inputs unreadable, no limit measured")
        return 1

    check_cells(report, rev_a, rev_b)
    check_macros(report, rev_a, rev_b)
    try:
        check_pins(report, rev_a, rev_b)
    except InputError as error:
        report.check("pins", False, str(error))
    check_clocks(report, rev_a, rev_b)
    check_chains(report, rev_a, rev_b, (args.record_a, args.record_b))

    failed = report.results.count(False)
    print(f"{'FAIL' if failed else 'PASS'} eco: {failed} of {len(report.results)} limits failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
