import argparse
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
FUNCTIONAL = {"scan_en": 0, "test_mode": 0}   # ports held in functional mode


# LIBERTY
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            chunk = chunk[:re.search(r'\n\s*(pin|bus)\s*\(|$', chunk).start()]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            clock = re.search(r'\bclock\s*:\s*"?true"?', chunk)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "internal",
                "function": function.group(1) if function else None,
                "clock": bool(clock),
            }
        for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[bus.end():bus.end() + 2000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            for bit in range(64):
                pins[f"{bus.group(1)}[{bit}]"] = {"direction": direction.group(1), "function": None, "clock": False}
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell', body))
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("+", "|").replace("*", "&")
    python = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", python))
    return compile(python, expression, "eval")


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.instances = {}   # name -> (cell, {pin: net})
        self.aliases = []
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "inout"):
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.aliases.append((self.net(left), self.net(right)))
            else:
                self.instance(statement)
        self.cells = cells

    @staticmethod
    def statements(body):
        statement = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)

    def declare(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = (match.group(3) if match else text).split(",")
        for name in names:
            name = self.net(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def instance(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cone: cannot read the statement '{statement[:120]}'")
        cell, name, connections = match.group(1), self.net(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            text = pin.group(2).strip()
            if text.startswith("{"):
                bits = [self.net(bit) for bit in text.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            elif text:
                pins[pin.group(1)] = self.net(text)
        self.instances[name] = (cell, pins)


def is_constant(net):
    return re.fullmatch(r"\d+'[bh][01]", net) is not None


class Model:
    """Signatures of every net of one netlist over shared sources."""

    def __init__(self, netlist, cells, source_value):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                if pins:
                    raise SystemExit(f"eco_cone: no Liberty view of {cell} ({name})")
                continue
            for pin, net in pins.items():
                info = cells[cell]["pins"].get(pin)
                if info is None:
                    raise SystemExit(f"eco_cone: {cell} has no pin {pin}")
                if info["direction"] == "output":
                    self.driver[net] = (name, pin)
                elif info["direction"] == "input":
                    self.loads[net].append((name, pin))
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        self.source_value = source_value
        self.values = {}

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if is_constant(current):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in self.driver:
                if self.netlist.ports.get(current) == "input":
                    self.values[current] = FUNCTIONAL.get(current, None)
                    if self.values[current] is None:
                        self.values[current] = self.source_value(current)
                    elif self.values[current]:
                        self.values[current] = MASK
                else:
                    self.values[current] = 0   # undriven nets read 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.netlist.instances[name]
            info = self.cells[cell]
            if info["sequential"] or info["pins"][pin]["function"] is None:
                self.values[current] = self.source_value(f"{name}/{pin}")
                stack.pop()
                continue
            missing = [self.resolve(pins[p]) for p in pins
                       if info["pins"][p]["direction"] == "input" and self.resolve(pins[p]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[self.resolve(pins[p])] for p in pins if info["pins"][p]["direction"] == "input"}
            scope.update({"MASK": MASK, "ZERO": 0})
            self.values[current] = eval(info["pins"][pin]["code"], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def sinks(netlist, cells):
    """Inputs of sequential cells and macros (clock pins aside), and output ports."""
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        info = cells.get(cell)
        if info is None or not info["sequential"]:
            continue
        for pin, net in pins.items():
            pin_info = info["pins"].get(pin, {})
            if pin_info.get("direction") == "input" and not pin_info.get("clock") and pin not in ("SCD", "SCE"):
                points[f"{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[port] = port
    return points

# SPARE ASSIGNMENT
SPARE_PINS = {
    "nand2": (["A", "B"], "Y"), "nor2": (["A", "B"], "Y"), "and2": (["A", "B"], "X"), "or2": (["A", "B"], "X"),
    "xor2": (["A", "B"], "X"), "inv": (["A"], "Y"), "aoi21": (["A1", "A2", "B1"], "Y"),
    "oai21": (["A1", "A2", "B1"], "Y"), "mux2": (["A0", "A1", "S"], "X"),
}


def placements(layout):
    text = open(layout).read()
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)), match.group(2))
    return places


def write_edits(plan, netlist, model, layout, path):
    """Takes each patch gate from the nearest free spare of its kind and writes the edits."""
    places = placements(layout)
    spares = defaultdict(list)
    for name, (x, y, master) in places.items():
        match = re.fullmatch(r"spare_(c\d\dr\d)_(\w+)", name)
        if match:
            spares[match.group(2)].append((name, match.group(1), x, y))
    if not spares:
        raise SystemExit("eco_cone: the database has no spare cells")

    def place_of_net(net):
        if net.startswith("eco_net_") or net.startswith("tie_"):
            return None
        driver = model.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]][:2]
        return None

    gates = plan["gates"]
    consumers = defaultdict(list)
    for edit in plan["edits"]:
        if edit["instance"] in places:
            consumers[edit["new_net"]].append(places[edit["instance"]][:2])
    assigned = {}
    taken = set()
    for _ in range(2):
        taken.clear()
        for gate in reversed(gates):
            points = [p for p in (place_of_net(n) for n in gate["inputs"]) if p]
            points += consumers.get(gate["name"], [])
            points += [assigned[n][2:4] for n in gate["inputs"] if n in assigned]
            points += [assigned[g["name"]][2:4] for g in gates if gate["name"] in g["inputs"] and g["name"] in assigned]
            if not points:
                raise SystemExit(f"eco_cone: {gate['name']} has no placed neighbour")
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            free = [s for s in spares[gate["kind"]] if s[0] not in taken]
            if not free:
                raise SystemExit(f"eco_cone: no free spare of kind {gate['kind']}")
            best = min(free, key=lambda s: (s[2] - x) ** 2 + (s[3] - y) ** 2)
            taken.add(best[0])
            assigned[gate["name"]] = best

    lines = []
    changed_nets = set()

    def connect(instance, pin, net, old):
        lines.append(f"connect {instance} {pin} {net}")
        changed_nets.add(net)
        if old:
            changed_nets.add(old)

    high_nets = set()

    def tie_high(island):
        # Dense islands leave their tie cell's HI open until a change needs it.
        net = f"spare_{island}_high"
        if net not in model.loads and net not in high_nets and f"spare_{island}_flop" not in places:
            lines.append(f"net {net}")
            connect(f"spare_{island}_tie", "HI", net, None)
        high_nets.add(net)
        return net

    for gate in gates:
        spare, island = assigned[gate["name"]][:2]
        inputs, output = SPARE_PINS[gate["kind"]]
        lines.append(f"net {gate['name']}")
        lines.append(f"release {spare}")
        for pin, net in zip(inputs, gate["inputs"]):
            if net == "tie_low":
                net = f"spare_{island}_low"
            elif net == "tie_high":
                net = tie_high(island)
            connect(spare, pin, net, f"spare_{island}_low")
        connect(spare, output, gate["name"], None)
    for edit in plan["edits"]:
        net = edit["new_net"]
        if net in ("tie_low", "tie_high"):
            x, y = places[edit["instance"]][:2]
            island = min((s for s in spares["tie"]), key=lambda s: (s[2] - x) ** 2 + (s[3] - y) ** 2)[1]
            net = f"spare_{island}_low" if net == "tie_low" else tie_high(island)
        connect(edit["instance"], edit["pin"], net, edit["old_net"])
    for move in plan["code_moves"]:
        lines.append(f"release {move['cell']}")
        lines.append(f"disconnect {move['cell']} {move['from']}")
        connect(move["cell"], move["to"], move["net"], None)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for net in sorted(changed_nets):
            handle.write(f"changed {net}\n")
    used = {name: {"spare": spare, "island": island, "distance_um": 0.0}
            for name, (spare, island, x, y) in assigned.items()}
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="the database's netlist (rev C's final)")
    parser.add_argument("--target", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--code-cells", default="u_revision_code.u_code")
    parser.add_argument("--def", dest="layout", help="the database's DEF, to keep away from nets on met4 or via3")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edits", help="the database edits, one a line, for the layout script")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    for cell in cells.values():
        for pin in cell["pins"].values():
            if pin["function"] is not None:
                pin["code"] = compile_function(pin["function"])

    # COUNTEREXAMPLES
    # A patch that the exhaustive check refutes is searched again with the refuting values added to the
    # patterns, so that the next search sees the corner it missed.
    # A function that spare gates cannot build over usable nets is barred from its pin in the next search.
    extra = []
    barred = set()
    for attempt in range(1, 9):
        try:
            solve(args, cells, extra, barred)
            return
        except Unbuildable as failure:
            barred.add((failure.key, failure.function))
            print(f"eco_cone: attempt {attempt} cannot build {failure.function} for {'/'.join(failure.key)}; barred")
        except Counterexample as refuted:
            extra.extend(refuted.patterns)
            print(f"eco_cone: attempt {attempt} refuted at {refuted.point}; "
                  f"{len(refuted.patterns)} patterns added, {len(extra)} in all")
    raise SystemExit("eco_cone: no patch survived the exhaustive check in eight attempts")


class Unbuildable(Exception):
    def __init__(self, key, function, reason):
        super().__init__(reason)
        self.key = key
        self.function = function


class Counterexample(Exception):
    def __init__(self, point, patterns):
        super().__init__(point)
        self.point = point
        self.patterns = patterns


def solve(args, cells, extra, barred):
    global PATTERNS, MASK
    PATTERNS = 4096 + len(extra)
    MASK = (1 << PATTERNS) - 1

    # SOURCES
    # Ports and the outputs of registers, latches and macros take the same random words in both netlists.
    # A quarter of the patterns are sparse and a quarter dense, so that wide gates switch too. Patterns
    # from counterexamples follow, each source at its refuting value or else at random.
    cache = {}

    # A register of a bus takes its bit of a word drawn for the whole bus, so that words near a bound
    # (random upper bits over all-zero or all-one lower bits, as at a clamp limit) occur often.
    buses = {}

    def bus_words(bus, width):
        # Each 16-bit half of a bus word is drawn on its own, since a word of the drive pair holds two
        # channels. A fifth of the halves stand one step around a random multiple of a power of two, as a
        # clamp limit does.
        if bus not in buses:
            generator = random.Random(bus)
            words = []
            for index in range(4096):
                word = 0
                for half in range(width // 16):
                    kind = generator.randrange(5)
                    value = generator.getrandbits(16)
                    low = generator.randrange(17)
                    if kind == 1:
                        value &= ~((1 << low) - 1)
                    elif kind == 2:
                        value |= (1 << low) - 1
                    elif kind == 3:
                        value &= generator.getrandbits(16) & generator.getrandbits(16)
                    elif kind == 4:
                        value = ((value >> low << low) + generator.choice((-1, 0, 1))) & 0xFFFF
                    word |= value << (16 * half)
                words.append(word)
            buses[bus] = words
        return buses[bus]

    def source_value(key):
        if key not in cache:
            match = re.match(r"(.+)\[(\d+)\](\$\w+)?(/Q)?$", key)
            if match and (match.group(4) or match.group(3) is None):
                bit = int(match.group(2))
                words = bus_words(match.group(1), 32)
                value = 0
                for index, word in enumerate(words):
                    if word >> (bit % 32) & 1:
                        value |= 1 << index
                cache[key] = value
            else:
                generator = random.Random(key)
                quarter = 4096 // 4
                words = [generator.getrandbits(quarter) for _ in range(6)]
                sparse = words[2] & words[3] & words[4]
                dense = words[2] | words[3] | words[4]
                cache[key] = words[0] | (words[1] << quarter) | (sparse << 2 * quarter) | (dense << 3 * quarter)
            generator = random.Random("extra" + key)
            for index, pattern in enumerate(extra):
                if pattern.get(key, generator.getrandbits(1)):
                    cache[key] |= 1 << (4096 + index)
        return cache[key]

    base_netlist = Netlist(args.base, cells)
    target_netlist = Netlist(args.target, cells)
    base = Model(base_netlist, cells, source_value)
    target = Model(target_netlist, cells, source_value)

    # REVISION CODE
    # A code bit that the target takes from the other output of its tie cell is a wire move, not logic.
    code_moves = []
    for name, (cell, pins) in target_netlist.instances.items():
        if not name.startswith(args.code_cells):
            continue
        if name not in base_netlist.instances:
            raise SystemExit(f"eco_cone: code cell {name} is missing from the database")
        base_pins = base_netlist.instances[name][1]
        for pin in ("HI", "LO"):
            net = pins.get(pin)
            if net and target.loads.get(net) and not base.loads.get(base_pins.get(pin, ""), []):
                other = "LO" if pin == "HI" else "HI"
                moved = base_pins.get(other)
                if not moved or not base.loads.get(moved):
                    raise SystemExit(f"eco_cone: code cell {name} drives nothing on {other} in the database")
                code_moves.append({"cell": name, "from": other, "to": pin, "net": moved})
                base.driver[moved] = (name, pin)
    base.values.clear()

    # CHANGED POINTS
    base_points = sinks(base_netlist, cells)
    target_points = sinks(target_netlist, cells)
    shared = sorted(set(base_points) & set(target_points))
    only_target = sorted(set(target_points) - set(base_points))
    if only_target:
        raise SystemExit(f"eco_cone: {len(only_target)} compare points of the target are not in the database, "
                         f"such as {only_target[:5]}")
    changed = [point for point in shared
               if base.value(base_points[point]) != target.value(target_points[point])]
    print(f"eco_cone: {len(shared)} compare points, {len(changed)} changed, {len(code_moves)} code bits moved")

    # FANOUT
    # Combinational fanout of every database net, in topological order, for the trial replacements below.
    for net in list(base.driver) + [p for p, d in base_netlist.ports.items() if d == "input"]:
        base.value(net)
    fanout = defaultdict(list)
    gate_inputs = {}
    for net, (name, pin) in base.driver.items():
        cell, pins = base_netlist.instances[name]
        info = cells[cell]
        if info["sequential"] or info["pins"][pin]["function"] is None:
            continue
        inputs = [base.resolve(pins[p]) for p in pins if info["pins"][p]["direction"] == "input"]
        gate_inputs[net] = inputs
        for input_net in inputs:
            fanout[input_net].append(net)
    level = {}
    for net in base.values:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            pending = [i for i in gate_inputs.get(current, []) if i not in level]
            if pending:
                stack.extend(pending)
                continue
            level[current] = 1 + max((level[i] for i in gate_inputs.get(current, [])), default=0)
            stack.pop()
    points_of = defaultdict(list)
    for point in base_points:
        points_of[base.resolve(base_points[point])].append(point)
    target_value = {point: target.value(target_points[point]) for point in shared}

    def evaluate(net, values):
        name, pin = base.driver[net]
        cell, pins = base_netlist.instances[name]
        info = cells[cell]
        scope = {p: values.get(base.resolve(pins[p]), base.values[base.resolve(pins[p])])
                 for p in pins if info["pins"][p]["direction"] == "input"}
        scope.update({"MASK": MASK, "ZERO": 0})
        return eval(info["pins"][pin]["code"], {}, scope) & MASK

    reach = {}

    def reached_from(net):
        if net not in reach:
            seen = {net}
            stack = [net]
            while stack:
                for successor in fanout[stack.pop()]:
                    if successor not in seen:
                        seen.add(successor)
                        stack.append(successor)
            reach[net] = seen
        return reach[net]

    def affected(nets):
        seen = set()
        for net in nets:
            seen |= reached_from(net)
        return sorted(seen, key=lambda n: (level.get(n, 0), n))

    def mismatch(forced):
        values = dict(forced)
        for net in affected(list(forced)):
            if net not in forced:
                values[net] = evaluate(net, values)
        points = set(changed)
        for net in values:
            points.update(point for point in points_of.get(net, []) if point in target_value)
        total = 0
        for point in points:
            net = base.resolve(base_points[point])
            total += bin(values.get(net, base.values[net]) ^ target_value[point]).count("1")
        return total

    def errors(forced):
        values = dict(forced)
        for net in affected(list(forced)):
            if net not in forced:
                values[net] = evaluate(net, values)
        wrong = set()
        for point in shared:
            net = base.resolve(base_points[point])
            if values.get(net, base.values[net]) != target_value[point]:
                wrong.add(point)
        return wrong

    # UPPER WIRING
    # A net that uses met4 or via3 can take no new load and lose none, since those layers stay as they are.
    upper = set()
    if args.layout:
        text = open(args.layout).read()
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
        for entry in nets.split("\n    - ")[1:]:
            name = entry.split(None, 1)[0]
            if " met4 " in entry or "M3M4_PR" in entry or "via3_" in entry:
                upper.add(base.resolve(name.replace("\\", "")))
        print(f"eco_cone: {len(upper)} nets of the database use met4 or via3")

    # TEST LOGIC
    # A net that the test inputs reach can equal a needed function only because they are held at 0, so it
    # never serves as a source.
    test_nets = set(affected([base.resolve(port) for port in FUNCTIONAL if port in base_netlist.ports]))
    upper |= test_nets

    # CONES
    base_cone = set()
    stack = [base.resolve(base_points[point]) for point in changed]
    while stack:
        net = stack.pop()
        if net in base_cone:
            continue
        base_cone.add(net)
        stack.extend(gate_inputs.get(net, []))
    target_cone = set()
    stack = [target.resolve(target_points[point]) for point in changed]
    while stack:
        net = stack.pop()
        if net in target_cone or net not in target.driver:
            continue
        target_cone.add(net)
        name, pin = target.driver[net]
        cell, pins = target_netlist.instances[name]
        if cells[cell]["sequential"]:
            continue
        stack.extend(target.resolve(pins[p]) for p in pins if cells[cell]["pins"][p]["direction"] == "input")
    functions = {}
    for net in sorted(target_cone):
        functions.setdefault(target.value(net), net)
    print(f"eco_cone: {len(base_cone)} database nets and {len(functions)} target functions in the changed cones")

    # SPARE GATES
    two_input = {
        "nand2": lambda a, b: ~(a & b) & MASK, "nor2": lambda a, b: ~(a | b) & MASK,
        "and2": lambda a, b: a & b, "or2": lambda a, b: a | b, "xor2": lambda a, b: a ^ b,
    }
    three_input = {
        "aoi21": lambda a, b, c: ~((a & b) | c) & MASK, "oai21": lambda a, b, c: ~((a | b) & c) & MASK,
        "mux2": lambda a, b, c: (a & ~c | b & c) & MASK,
    }
    gates = []

    def value_of(handle):
        if handle[0] == "net":
            return base.values[handle[1]]
        if handle[0] == "tie":
            return MASK if handle[1] else 0
        return gates[handle[1]]["value"]

    def one_gate(goal, items, care=MASK):
        goal &= care
        for value, handle in items:
            if goal == ~value & care:
                return ("inv", [handle])
        for i, (a, ha) in enumerate(items):
            for b, hb in items[i + 1:]:
                for kind, function in two_input.items():
                    if function(a, b) & care == goal:
                        return (kind, [ha, hb])
        return None

    def search(goal, handles, care=MASK):
        # Up to three spare gates over the given nets.
        items = {}
        for handle in handles:
            items.setdefault(value_of(handle), handle)
        listed = list(items.items())
        found = one_gate(goal, listed, care)
        goal &= care
        if found:
            return [found]
        if len(listed) <= 24:
            for a, ha in listed:
                for b, hb in listed:
                    for c, hc in listed:
                        for kind, function in three_input.items():
                            if function(a, b, c) & care == goal:
                                return [(kind, [ha, hb, hc])]
        middle = {}
        for i, (a, ha) in enumerate(listed):
            middle.setdefault(~a & MASK, ("inv", [ha]))
            for b, hb in listed[i + 1:]:
                for kind, function in two_input.items():
                    middle.setdefault(function(a, b), (kind, [ha, hb]))
        for value, recipe in middle.items():
            for other, handle in listed:
                for kind, function in two_input.items():
                    if function(value, other) & care == goal:
                        return [recipe, (kind, ["first", handle])]
        if len(listed) <= 10:
            for value, recipe in middle.items():
                for b, hb in listed:
                    for c, hc in listed:
                        for kind, function in three_input.items():
                            for position, order in enumerate(((value, b, c), (b, value, c), (b, c, value))):
                                if function(*order) & care == goal:
                                    inputs = [hb, hc]
                                    inputs.insert(position, "first")
                                    return [recipe, (kind, inputs)]
            middles = list(middle.items())
            for i, (value, recipe) in enumerate(middles):
                for other, other_recipe in middles[i + 1:]:
                    for kind, function in two_input.items():
                        if function(value, other) & care == goal:
                            return [recipe, other_recipe, (kind, ["first", "second"])]
                    for third, handle in listed:
                        for kind, function in three_input.items():
                            if function(value, other, third) & care == goal:
                                return [recipe, other_recipe, (kind, ["first", "second", handle])]
        return None

    def realize(steps):
        made = []
        for kind, inputs in steps:
            handles = [made[0] if h == "first" else made[1] if h == "second" else h for h in inputs]
            values = [value_of(h) for h in handles]
            if kind == "inv":
                value = ~values[0] & MASK
            elif kind in two_input:
                value = two_input[kind](*values)
            else:
                value = three_input[kind](*values)
            used = set()
            for h in handles:
                if h[0] == "net":
                    used.add(h[1])
                elif h[0] == "gate":
                    used |= gates[h[1]]["nets"]
            gates.append({"kind": kind, "inputs": handles, "value": value, "nets": used})
            made.append(("gate", len(gates) - 1))
        return made[-1]

    def support_of(model, net, memo):
        net = model.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = model.driver.get(current)
            if driver is None:
                memo[current] = frozenset([current])
                stack.pop()
                continue
            name, pin = driver
            cell, pins = model.netlist.instances[name]
            if cells[cell]["sequential"] or cells[cell]["pins"][pin]["function"] is None:
                memo[current] = frozenset([f"{name}/{pin}"])
                stack.pop()
                continue
            inputs = [model.resolve(pins[p]) for p in pins if cells[cell]["pins"][p]["direction"] == "input"]
            pending = [i for i in inputs if i not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*[memo[i] for i in inputs]) if inputs else frozenset()
            stack.pop()
        return memo[net]

    base_support = {}
    target_support = {}

    # EDITS
    # A edit connects one input pin of a gate or register in the changed cone to another source: a net that
    # keeps its value, a tie, or a target function built from spares. The edit that puts the most compare
    # bits right for its cost in spare gates is taken, until every compare point matches. A net whose value
    # an edit changes is never a source, and a source's fan-in is never edited later.
    pins_in_cone = []
    for net in sorted(base_cone):
        if net in gate_inputs:
            name, pin = base.driver[net]
            cell, pins = base_netlist.instances[name]
            for input_pin in sorted(pins):
                if cells[cell]["pins"][input_pin]["direction"] == "input":
                    pins_in_cone.append((name, input_pin, net))
    for point in changed:
        name, pin = point.split("/")
        pins_in_cone.append((name, pin, None))

    point_keys = {point: tuple(point.split("/")) for point in shared if "/" in point}
    edits = {}          # (instance, pin) -> source handle
    changing = set()
    frozen = set()

    def gate_output(name):
        cell, pins = base_netlist.instances[name]
        for pin, net in pins.items():
            if cells[cell]["pins"][pin]["direction"] == "output":
                return base.resolve(net)
        return None

    def simulate(trial):
        values = {}
        starts = [gate_output(name) for (name, pin) in trial if gate_output(name) in gate_inputs]
        for net in affected(starts):
            name, pin = base.driver[net]
            cell, pins = base_netlist.instances[name]
            info = cells[cell]
            scope = {}
            for p in pins:
                if info["pins"][p]["direction"] != "input":
                    continue
                if (name, p) in trial:
                    scope[p] = trial[(name, p)]
                else:
                    source = base.resolve(pins[p])
                    scope[p] = values.get(source, base.values[source])
            scope.update({"MASK": MASK, "ZERO": 0})
            values[net] = eval(info["pins"][pin]["code"], {}, scope) & MASK
        total = 0
        wrong = []
        masks = {}
        points = set(changed)
        for net in values:
            points.update(points_of.get(net, ()))
        points.update(point for point in point_keys if point_keys[point] in trial)
        for point in sorted(points):
            if point not in target_value:
                continue
            key = point_keys.get(point)
            if key in trial:
                value = trial[key]
            else:
                net = base.resolve(base_points[point])
                value = values.get(net, base.values[net])
            if value != target_value[point]:
                total += bin(value ^ target_value[point]).count("1")
                wrong.append(point)
            masks[point] = value ^ target_value[point]
        return total, values, wrong, masks

    def cost_of(value):
        if value in (0, MASK):
            return 0
        return 0 if value in source_values else 1 if value in cheap else 3

    trial_values = {}
    current, _, wrong, current_masks = simulate({})
    print(f"eco_cone: {current} compare bits wrong at {len(wrong)} points before the edits")
    while current:
        # Nets that earlier edits changed serve with their new values, such as a comparator already
        # rewired, as long as the pin they would feed does not drive them.
        _, post_now, _, _ = simulate(trial_values)
        source_values = {}
        for net in sorted(base_cone | {i for n in base_cone for i in gate_inputs.get(n, [])}):
            value = post_now.get(net, base.values[net])
            if net not in upper and not is_constant(net) and value not in (0, MASK):
                source_values.setdefault(value, ("net", net))
        cheap = {}
        items = list(source_values.items())
        for value, net in functions.items():
            if value in source_values:
                continue
            support = support_of(target, net, target_support)
            local = [(v, h) for v, h in items if support_of(base, h[1], base_support) <= support]
            if len(local) <= 40 and one_gate(value, local):
                cheap[value] = net
        # Ties come first and nets from outside the pin's own fan-in last, so that of two sources with the
        # same gain the simpler and nearer one is taken.
        candidates = [(0, ("tie", 0)), (MASK, ("tie", 1))] + [(v, h) for v, h in items] + \
            [(v, ("function", n)) for v, n in functions.items() if v not in source_values]
        best = None
        wrong_cone = set()
        stack = [base.resolve(base_points[point]) for point in wrong]
        while stack:
            net = stack.pop()
            if net not in wrong_cone:
                wrong_cone.add(net)
                stack.extend(gate_inputs.get(net, []))
        for name, pin, output in pins_in_cone:
            if (name, pin) in edits or (output is not None and output in frozen):
                continue
            if output is not None and output not in wrong_cone:
                continue
            if output is None and f"{name}/{pin}" not in wrong:
                continue
            if base.resolve(base_netlist.instances[name][1][pin]) in upper:
                continue
            downstream = set(affected([output])) if output is not None else set()
            # A net is a source only inside the pin's own fan-in: one from elsewhere can agree with the
            # needed function on every pattern that matters here and still join unrelated logic.
            if output is not None:
                own_support = support_of(base, output, base_support)
            else:
                own_support = support_of(target, target_points[f"{name}/{pin}"], target_support)
            # One spare gate in front of the pin, joining its own net with another net of its fan-in,
            # such as bit 12 ORed into a comparator's term.
            own_net = base.resolve(base_netlist.instances[name][1][pin])
            own_value = post_now.get(own_net, base.values[own_net])
            inserted = []
            if own_net not in upper:
                for other_value, other in items:
                    if other[1] == own_net or other[1] in downstream:
                        continue
                    if not support_of(base, other[1], base_support) <= own_support:
                        continue
                    for kind, function in two_input.items():
                        inserted.append((function(own_value, other_value), ("gate2", kind, own_net, other[1])))
            for value, handle in candidates + inserted:
                if handle[0] == "function" and ((name, pin), handle[1]) in barred:
                    continue
                if handle[0] == "net" and handle[1] in downstream:
                    continue
                if handle[0] == "net" and not support_of(base, handle[1], base_support) <= own_support:
                    continue
                trial = {key: value_of_edit for key, value_of_edit in trial_values.items()}
                trial[(name, pin)] = value
                score, _, _, masks = simulate(trial)
                gain = current - score
                if gain <= 0:
                    continue
                cost = 1 if handle[0] == "gate2" else cost_of(value) if handle[0] != "net" else 0
                # An edit that puts no compare bit wrong that was right is preferred to any that does, since
                # a shortcut that trades a few rare patterns for many common ones is refuted later.
                clean = all(mask & ~current_masks.get(point, 0) == 0 for point, mask in masks.items())
                rank = (clean, gain / (1 + cost), -cost)
                if best is None or rank > best[0]:
                    best = (rank, name, pin, output, value, handle, score)
        if best is None:
            raise SystemExit(f"eco_cone: no edit lowers the {current} wrong compare bits further")
        rank, name, pin, output, value, handle, current = best
        edits[(name, pin)] = handle
        _, _, wrong, masks = simulate({**trial_values, (name, pin): value})
        current_masks.update(masks)
        trial_values[(name, pin)] = value
        if output is not None:
            changing.update(affected([output]))
        if handle[0] in ("net", "gate2"):
            stack = [handle[1]] if handle[0] == "net" else [handle[2], handle[3]]
            while stack:
                net = stack.pop()
                if net not in frozen:
                    frozen.add(net)
                    stack.extend(gate_inputs.get(net, []))
        print(f"eco_cone: {name}/{pin} takes {' '.join(str(part) for part in handle)}, {current} compare bits still wrong")

    # PATCH LOGIC
    # Target functions are built from spare kinds over nets of the edited database: one spare gate where one
    # serves, else the target's own gate rebuilt over its rebuilt inputs. A net downstream of the pin that a
    # function feeds would close a loop, so it is never an input of that function.
    _, post, _, _ = simulate(trial_values)
    net_value = dict(base.values)
    net_value.update(post)

    def value_of(handle):
        if handle[0] == "net":
            return net_value[handle[1]]
        if handle[0] == "tie":
            return MASK if handle[1] else 0
        return gates[handle[1]]["value"]

    def build(net, pool, exact, forbidden):
        goal = target.value(net)
        if goal in pool:
            return pool[goal]
        if goal in exact:
            return exact[goal]
        if goal in (0, MASK):
            return ("tie", 1 if goal else 0)
        support = support_of(target, net, target_support)
        relevant = [h for v, h in pool.items() if h[0] == "net" and support_of(base, h[1], base_support) <= support]
        relevant += [h for v, h in pool.items() if h[0] == "gate"]
        if len(relevant) <= 40:
            steps = search(goal, relevant)
            if steps:
                handle = realize(steps)
                pool[goal] = handle
                return handle
        name, pin = target.driver[net]
        cell, pins = target_netlist.instances[name]
        if cells[cell]["sequential"]:
            raise SystemExit(f"eco_cone: the patch reaches register output {name}/{pin}, which the edited "
                             "database has on no usable net")
        inputs = [build(target.resolve(pins[p]), pool, exact, forbidden) for p in sorted(pins)
                  if cells[cell]["pins"][p]["direction"] == "input"]
        steps = search(goal, inputs)
        if steps is None:
            raise SystemExit(f"eco_cone: no spare gates of three or fewer give {cell} {name}")
        handle = realize(steps)
        pool[goal] = handle
        return handle

    local_nets = sorted(base_cone | {i for n in base_cone for i in gate_inputs.get(n, [])})
    built = {}
    sources = {}
    for key, handle in sorted(edits.items()):
        if handle[0] == "gate2":
            sources[key] = realize([(handle[1], [("net", handle[2]), ("net", handle[3])])])
            continue
        if handle[0] != "function":
            sources[key] = handle
            continue
        name, pin = key
        output = gate_output(name) if name in base_netlist.instances and gate_output(name) in gate_inputs else None
        forbidden = set(affected([output])) if output else set()
        pool = {}
        for net in local_nets:
            if net not in forbidden and net not in upper and not is_constant(net) and net_value[net] not in (0, MASK):
                pool.setdefault(net_value[net], ("net", net))
        for value, gate_handle in built.items():
            if not gates[gate_handle[1]]["nets"] & forbidden:
                pool.setdefault(value, gate_handle)
        exact = {}
        for net, value in sorted(net_value.items()):
            if net not in forbidden and net not in upper and not is_constant(net) and value not in (0, MASK):
                exact.setdefault(value, ("net", net))
        # Where only part of the pin's patterns reach the output, a cheaper source that agrees on those
        # patterns serves as well as the target function.
        cheaper = None
        if name in base_netlist.instances and output:
            cell, pins = base_netlist.instances[name]
            info = cells[cell]
            output_pin = base.driver[output][1]
            scope = {}
            for input_pin in pins:
                if info["pins"][input_pin]["direction"] == "input" and input_pin != pin:
                    source = (name, input_pin)
                    scope[input_pin] = trial_values.get(source, net_value[base.resolve(pins[input_pin])])
            scope.update({"MASK": MASK, "ZERO": 0})
            low = eval(info["pins"][output_pin]["code"], {}, {**scope, pin: 0}) & MASK
            high = eval(info["pins"][output_pin]["code"], {}, {**scope, pin: MASK}) & MASK
            care = low ^ high
            required = trial_values[key] & care
            support = support_of(target, handle[1], target_support)
            candidates = [(v, h) for v, h in pool.items()
                          if h[0] != "net" or support_of(base, h[1], base_support) <= support]
            for value, candidate in candidates:
                if value & care == required:
                    cheaper = candidate
                    break
            if cheaper is None:
                found = one_gate(required, candidates, care)
                if found:
                    cheaper = realize([found])
            if cheaper is None:
                relevant = [h for v, h in candidates if h[0] == "net" and support_of(base, h[1], base_support) <= support]
                if len(relevant) <= 40:
                    steps = search(required, relevant, care)
                    if steps:
                        cheaper = realize(steps)
        if cheaper is None:
            try:
                cheaper = build(handle[1], pool, exact, forbidden)
            except SystemExit as failure:
                raise Unbuildable(key, handle[1], str(failure))
        sources[key] = cheaper
        if cheaper is not None:
            trial_values[key] = value_of(cheaper)
        for index, gate in enumerate(gates):
            built.setdefault(gate["value"], ("gate", index))

    # CHECK
    # The database with every edit and the built gates is simulated once more against the target.
    final = {key: value_of(handle) for key, handle in sources.items()}
    score, _, wrong, _ = simulate(final)
    if score:
        raise SystemExit(f"eco_cone: the patch leaves {score} compare bits wrong at {wrong[:5]}")

    # EXHAUSTIVE CHECK
    # Random words seldom reach a corner such as a channel exactly one step past a bound, so every changed
    # point whose sources number 24 or fewer is also simulated over all their values, with the edits made
    # in the structure. A point with more sources rests on the random words, and the log says so.
    def structural(model, net, values, memo, overrides):
        net = model.resolve(net)
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = model.driver.get(current)
            if driver is None or is_constant(current):
                if is_constant(current):
                    memo[current] = values["MASK"] if current.endswith("1") else 0
                elif current in FUNCTIONAL:
                    memo[current] = values["MASK"] if FUNCTIONAL[current] else 0
                else:
                    memo[current] = values.get(current, 0)
                stack.pop()
                continue
            name, pin = driver
            cell, pins = model.netlist.instances[name]
            info = cells[cell]
            if info["sequential"] or info["pins"][pin]["function"] is None:
                memo[current] = values.get(f"{name}/{pin}", 0)
                stack.pop()
                continue
            needed = []
            for input_pin in pins:
                if info["pins"][input_pin]["direction"] != "input":
                    continue
                handle = overrides.get((name, input_pin))
                if handle is None:
                    needed.append(model.resolve(pins[input_pin]))
                elif handle[0] == "net":
                    needed.append(handle[1])
                elif handle[0] == "gate":
                    needed.extend(gate_nets(handle[1]))
            pending = [n for n in needed if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            scope = {"MASK": values["MASK"], "ZERO": 0}
            for input_pin in pins:
                if info["pins"][input_pin]["direction"] != "input":
                    continue
                handle = overrides.get((name, input_pin))
                scope[input_pin] = memo[model.resolve(pins[input_pin])] if handle is None else \
                    handle_value(handle, memo, values["MASK"])
            memo[current] = eval(info["pins"][pin]["code"], {}, scope) & values["MASK"]
            stack.pop()
        return memo[net]

    def gate_nets(index):
        nets = []
        for handle in gates[index]["inputs"]:
            if handle[0] == "net":
                nets.append(handle[1])
            elif handle[0] == "gate":
                nets.extend(gate_nets(handle[1]))
        return nets

    kind_functions = {
        "nand2": lambda a, b: ~(a & b), "nor2": lambda a, b: ~(a | b), "and2": lambda a, b: a & b,
        "or2": lambda a, b: a | b, "xor2": lambda a, b: a ^ b, "inv": lambda a: ~a,
        "aoi21": lambda a, b, c: ~((a & b) | c), "oai21": lambda a, b, c: ~((a | b) & c),
        "mux2": lambda a, b, c: (a & ~c) | (b & c),
    }

    def handle_value(handle, memo, mask):
        if handle[0] == "net":
            return memo[handle[1]]
        if handle[0] == "tie":
            return mask if handle[1] else 0
        gate = gates[handle[1]]
        inputs = [handle_value(h, memo, mask) for h in gate["inputs"]]
        return kind_functions[gate["kind"]](*inputs) & mask

    class Recorder(dict):
        """Source values that notes which sources a structure reads."""

        def __init__(self, **entries):
            super().__init__(**entries)
            self.read = set()

        def get(self, key, default=None):
            self.read.add(key)
            return super().get(key, default)

    exhaustive = 0
    sampled = []
    refuted = []
    edited_outputs = [gate_output(key[0]) for key in sources
                      if key[0] in base_netlist.instances and gate_output(key[0]) in gate_inputs]
    reached = set()
    for net in affected(edited_outputs):
        reached.update(points_of.get(net, ()))
    for point in changed + sorted(reached - set(changed)):
        if point not in target_points:
            continue
        probe = Recorder(MASK=1)
        key = point_keys.get(point)
        memo = {}
        if key in sources:
            handle = sources[key]
            for net in ([handle[1]] if handle[0] == "net" else gate_nets(handle[1]) if handle[0] == "gate" else []):
                structural(base, net, probe, memo, sources)
        else:
            structural(base, base_points[point], probe, memo, sources)
        structural(target, target_points[point], probe, {}, {})
        support = set(probe.read)
        support -= set(FUNCTIONAL)

        # Sources group by bus half, since a word of the drive pair holds two channels. A point with more
        # than 24 sources is enumerated once for each bus half with the other halves held at zero and
        # at three random words, so that each channel's comparators still see all of their values.
        groups = defaultdict(list)
        for source in sorted(support):
            match = re.match(r"(.+)\[(\d+)\]", source)
            groups[(match.group(1), int(match.group(2)) // 16) if match else source].append(source)
        single = [group for group, members in groups.items() if len(members) == 1]
        wide = [group for group, members in groups.items() if len(members) > 1]
        runs = []
        if len(support) <= 24:
            runs.append((sorted(support), {}))
        else:
            fixed_generator = random.Random(point)
            for group in wide:
                free = sorted(set(groups[group]) | {m for g in single for m in groups[g]})
                if len(free) > 24:
                    continue
                held = [m for g in wide if g != group for m in groups[g]]
                for trial in range(4):
                    runs.append((free, {m: (0 if trial == 0 else fixed_generator.getrandbits(1)) for m in held}))
        if not runs:
            sampled.append(point)
            continue
        failed = False
        for free, held in runs:
            size = 1 << len(free)
            mask = (1 << size) - 1
            values = {"MASK": mask}
            for index, source in enumerate(free):
                if size < 8:
                    word = sum(1 << position for position in range(size) if position >> index & 1)
                elif index < 3:
                    word = int.from_bytes(bytes([(0xAA, 0xCC, 0xF0)[index]]) * (size // 8), "little")
                else:
                    run = 1 << (index - 3)
                    word = int.from_bytes((b"\x00" * run + b"\xff" * run) * (size // 8 // (2 * run)), "little")
                values[source] = word
            for source, bit in held.items():
                values[source] = mask if bit else 0
            key = point_keys.get(point)
            base_memo = {}
            if key in sources:
                handle = sources[key]
                for net in ([handle[1]] if handle[0] == "net" else gate_nets(handle[1]) if handle[0] == "gate" else []):
                    structural(base, net, values, base_memo, sources)
                got = handle_value(handle, base_memo, mask)
            else:
                got = structural(base, base_points[point], values, base_memo, sources)
            want = structural(target, target_points[point], values, {}, {})
            if got != want:
                wrong_values = got ^ want
                patterns = []
                while wrong_values and len(patterns) < 8:
                    index = (wrong_values & -wrong_values).bit_length() - 1
                    wrong_values &= wrong_values - 1
                    pattern = {name: (index >> position) & 1 for position, name in enumerate(free)}
                    pattern.update(held)
                    patterns.append(pattern)
                refuted.append((point, patterns))
                failed = True
                break
        if failed:
            continue
        exhaustive += 1
    if refuted:
        # Each refuting pattern is repeated with the other sources at random, so that it weighs in the
        # next search as much as a corner that random words reach.
        patterns = [pattern for point, found in refuted for pattern in found for _ in range(64)]
        raise Counterexample(", ".join(point for point, found in refuted[:4]), patterns)
    print(f"eco_cone: {exhaustive} points checked by enumeration of their sources, "
          f"{len(sampled)} on the random words alone{': ' + ', '.join(sampled[:6]) if sampled else ''}")

    def name_of(handle):
        if handle[0] == "net":
            return handle[1]
        if handle[0] == "tie":
            return "tie_high" if handle[1] else "tie_low"
        return f"eco_net_{handle[1]}"

    plan = {
        "code_moves": code_moves,
        "changed_points": changed,
        "edits": [{"instance": name, "pin": pin, "old_net": base.resolve(base_netlist.instances[name][1][pin]),
                   "new_net": name_of(handle)} for (name, pin), handle in sorted(sources.items())],
        "gates": [{"name": f"eco_net_{index}", "kind": gate["kind"], "inputs": [name_of(h) for h in gate["inputs"]]}
                  for index, gate in enumerate(gates)],
    }
    if args.edits:
        if not args.layout:
            raise SystemExit("eco_cone: --edits needs --def for the spares' places")
        plan["spares"] = write_edits(plan, base_netlist, base, args.layout, args.edits)
    json.dump(plan, open(args.out, "w"), indent=1)
    kinds = defaultdict(int)
    for gate in gates:
        kinds[gate["kind"]] += 1
    print(f"eco_cone: {len(edits)} pins rewired, {len(gates)} spare gates ({dict(kinds)}); plan in {args.out}")
    for gate in plan["gates"]:
        print(f"  {gate['name']:12s} {gate['kind']:6s} {' '.join(gate['inputs'])}")
    for edit in plan["edits"]:
        print(f"  {edit['instance']}/{edit['pin']}: {edit['old_net']} -> {edit['new_net']}")


if __name__ == "__main__":
    main()
