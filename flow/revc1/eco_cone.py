import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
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
    "oai21": (["A1", "A2", "B1"], "Y"), "mux2": (["A0", "A1", "S"], "X"), "buf": (["A"], "X"),
}
REACH = 150000      # DEF units: new loads beyond this from their driver go through a spare buffer
SPAN = 300000       # ... where the net's half perimeter exceeds this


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
        if edit["instance"] in places and edit["new_net"]:
            consumers[edit["new_net"]].append(places[edit["instance"]][:2])
    for gate in plan["gates"]:
        for name, pin in model.loads.get(gate["name"], []):
            if name in places:
                consumers[gate["name"]].append(places[name][:2])
    # PLACEMENT
    # Gates are taken inputs first, each at the free spare of its kind nearest its inputs, so that a chain
    # of spares stays together and the long wires, if any, are left to the buffers below.
    assigned = {}
    taken = set()
    for gate in gates:
        points = [p for p in (place_of_net(n) for n in gate["inputs"] if n not in assigned) if p]
        points += [assigned[n][2:4] for n in gate["inputs"] if n in assigned]
        if not points:
            points = consumers.get(gate["name"], [])
        if not points:
            raise SystemExit(f"eco_cone: {gate['name']} has no placed neighbour")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        free = [s for s in spares[gate["kind"]] if s[0] not in taken]
        if not free:
            raise SystemExit(f"eco_cone: no free spare of kind {gate['kind']}")
        best = min(free, key=lambda s: abs(s[2] - x) + abs(s[3] - y))
        taken.add(best[0])
        assigned[gate["name"]] = best

    # BUFFERS
    # A net that the change stretches far from its driver gets a spare buffer near the driver, which takes
    # the new loads beyond reach, so that neither a small driver of rev C nor a spare drives the long wire.
    new_loads = defaultdict(list)
    for gate in gates:
        for index, net in enumerate(gate["inputs"]):
            if net not in ("tie_low", "tie_high"):
                new_loads[net].append((gate, index, assigned[gate["name"]][2:4]))
    for edit in plan["edits"]:
        if edit["new_net"] not in (None, "tie_low", "tie_high") and edit["instance"] in places:
            new_loads[edit["new_net"]].append((edit, None, places[edit["instance"]][:2]))
    buffers = 0
    for net, loads in sorted(new_loads.items()):
        origin = assigned[net][2:4] if net in assigned else place_of_net(net)
        if origin is None:
            continue
        points = [origin] + [place[:2] for place in (places.get(name) for name, pin in model.loads.get(net, [])) if place]
        points += [place for _, _, place in loads]
        span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        far = [load for load in loads if abs(load[2][0] - origin[0]) + abs(load[2][1] - origin[1]) > REACH]
        if span <= SPAN or not far:
            continue
        free = [s for s in spares["buf"] if s[0] not in taken]
        if not free:
            raise SystemExit("eco_cone: no free spare buffer")
        best = min(free, key=lambda s: (s[2] - origin[0]) ** 2 + (s[3] - origin[1]) ** 2)
        taken.add(best[0])
        name = f"eco_buffer_{buffers}"
        buffers += 1
        gates.append({"name": name, "kind": "buf", "inputs": [net]})
        assigned[name] = best
        for owner, index, place in far:
            if index is None:
                owner["new_net"] = name
            else:
                owner["inputs"][index] = name
        print(f"eco_cone: {net} spans {span / 1000:.0f} um; {len(far)} new loads go through {best[0]}")

    # A redriven net whose loads lie far from the spare that now drives it is driven through a spare buffer
    # next to that spare.
    for gate in list(gates):
        net = gate["name"]
        if gate["kind"] == "buf" or not consumers.get(net):
            continue
        origin = assigned[net][2:4]
        points = [origin] + consumers[net]
        span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        if span <= SPAN or max(abs(p[0] - origin[0]) + abs(p[1] - origin[1]) for p in consumers[net]) <= REACH:
            continue
        free = [s for s in spares["buf"] if s[0] not in taken]
        if not free:
            raise SystemExit("eco_cone: no free spare buffer")
        best = min(free, key=lambda s: abs(s[2] - origin[0]) + abs(s[3] - origin[1]))
        taken.add(best[0])
        inner = f"eco_buffer_{buffers}"
        buffers += 1
        gate["name"] = inner
        assigned[inner] = assigned.pop(net)
        gates.append({"name": net, "kind": "buf", "inputs": [inner]})
        assigned[net] = best
        print(f"eco_cone: {net} spans {span / 1000:.0f} um from its new driver; it is driven through {best[0]}")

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

    lines += [f"net {gate['name']}" for gate in gates]
    for gate in gates:
        spare, island = assigned[gate["name"]][:2]
        inputs, output = SPARE_PINS[gate["kind"]]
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
        if net is None:
            lines.append(f"disconnect {edit['instance']} {edit['pin']}")
            changed_nets.add(edit["old_net"])
            continue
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




# EXACT MAPPING
# A gate of the target is rebuilt from spare kinds by its truth table over its own inputs, so the mapping
# holds for every input value and not only for the random words.
KIND_FUNCTIONS = {
    "inv": lambda a: ~a, "nand2": lambda a, b: ~(a & b), "nor2": lambda a, b: ~(a | b),
    "and2": lambda a, b: a & b, "or2": lambda a, b: a | b, "xor2": lambda a, b: a ^ b,
    "aoi21": lambda a, b, c: ~((a & b) | c), "oai21": lambda a, b, c: ~((a | b) & c),
    "mux2": lambda a, b, c: (a & ~c) | (b & c),
}
TWO_INPUT = ("nand2", "nor2", "and2", "or2", "xor2")
THREE_INPUT = ("aoi21", "oai21", "mux2")


MAPPED = {}


def exact_map(table, width):
    """The cheapest tree of spare kinds found for a truth table over width inputs, or None."""
    if (table, width) not in MAPPED:
        MAPPED[(table, width)] = search_map(table, width) or split_map(table, width)
    return MAPPED[(table, width)]


def split_map(table, width):
    """A table that the search does not reach is split on one input, which joins the two halves."""
    choices = []
    for index in range(width):
        halves = []
        for bit in (0, 1):
            half = 0
            for position, minterm in enumerate(m for m in range(1 << width) if (m >> index & 1) == bit):
                if table >> minterm & 1:
                    half |= 1 << position
            halves.append(half)
        low, high = (exact_map(half, width - 1) for half in halves)
        if low is None or high is None:
            continue

        def lift(recipe):
            if recipe[0] == "in":
                return ("in", recipe[1] + (recipe[1] >= index))
            if recipe[0] == "tie":
                return recipe
            return (recipe[0], [lift(r) for r in recipe[1]])
        full = (1 << (1 << (width - 1))) - 1
        if halves[0] == 0:
            choices.append((high[0] + 1, ("and2", [("in", index), lift(high[1])])))
        elif halves[1] == full:
            choices.append((low[0] + 1, ("or2", [("in", index), lift(low[1])])))
        else:
            choices.append((low[0] + high[0] + 1, ("mux2", [lift(low[1]), lift(high[1]), ("in", index)])))
    return min(choices, key=lambda choice: choice[0]) if choices else None


def search_map(table, width):
    full = (1 << (1 << width)) - 1
    best = {0: (0, ("tie", 0)), full: (0, ("tie", 1))}
    for index in range(width):
        best.setdefault(sum(1 << m for m in range(1 << width) if m >> index & 1), (0, ("in", index)))
    leaves = list(best.items())
    for depth in range(3):
        if table in best:
            break
        items = list(best.items())
        found = {}

        def offer(value, cost, recipe):
            value &= full
            if value not in best or best[value][0] > cost:
                if value not in found or found[value][0] > cost:
                    found[value] = (cost, recipe)
                    if value == table and cost <= depth + 1:
                        raise Found()

        try:
            expand(items, leaves, offer, depth)
        except Found:
            pass
        best.update(found)
    if table not in best:
        return None

    def unfold(value):
        cost, recipe = best[value]
        if recipe[0] in ("tie", "in"):
            return recipe
        return (recipe[0], [unfold(v) for v in recipe[1]])
    return best[table][0], unfold(table)


class Found(Exception):
    pass


def expand(items, leaves, offer, depth):
    # The third round joins what the first two made with the gate's own inputs only.
    for a, (cost_a, _) in items:
        offer(~a, cost_a + 1, ("inv", [a]))
    for i, (a, (cost_a, _)) in enumerate(items):
        for b, (cost_b, _) in (items[i:] if depth < 2 else leaves):
            for kind in TWO_INPUT:
                offer(KIND_FUNCTIONS[kind](a, b), cost_a + cost_b + 1, (kind, [a, b]))
    small = items if depth == 0 else leaves
    for a, (cost_a, _) in items:
        for b, (cost_b, _) in small:
            for c, (cost_c, _) in small:
                for kind in THREE_INPUT:
                    for order in ((a, b, c), (b, a, c), (b, c, a)):
                        offer(KIND_FUNCTIONS[kind](*order), cost_a + cost_b + cost_c + 1, (kind, list(order)))


class Counterexample(Exception):
    def __init__(self, point, patterns):
        super().__init__(point)
        self.point = point
        self.patterns = patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="the database's netlist (rev C's final)")
    parser.add_argument("--target", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--code-cells", default="u_revision_code.u_code")
    parser.add_argument("--def", dest="layout", required=True, help="the database's DEF")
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
    # A cut that the enumeration refutes is found again with the refuting values added to the patterns,
    # so that the nets which only agreed on the random words no longer match.
    extra = []
    for attempt in range(1, 9):
        try:
            solve(args, cells, extra)
            return
        except Counterexample as refuted:
            extra.extend(refuted.patterns)
            print(f"eco_cone: attempt {attempt} refuted at {refuted.point}; "
                  f"{len(refuted.patterns)} patterns added, {len(extra)} in all")
    raise SystemExit("eco_cone: no patch survived the enumeration in eight attempts")


def solve(args, cells, extra):
    global PATTERNS, MASK
    PATTERNS = 4096 + len(extra)
    MASK = (1 << PATTERNS) - 1

    # SOURCES
    # Ports and the outputs of registers, latches and macros take the same words in both netlists. The
    # registers of a bus take their bits from words drawn per 16-bit half, a fifth of which stand one step
    # around a multiple of a power of two, as a clamp limit does. Patterns from counterexamples follow.
    cache = {}
    buses = {}

    def bus_words(bus, width):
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
    # Every changed point must be the data input of a register, since a new driver there changes no value
    # that the database's own nets carry in the same cycle.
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
    for point in changed:
        if "/" not in point:
            raise SystemExit(f"eco_cone: changed point {point} is a port, which the change cannot redrive")

    # HELD NETS
    # A net that uses met4 or via3 can take no new load, since those layers stay as they are. A net that
    # the test inputs reach can equal a needed function only because they are held at 0.
    text = open(args.layout).read()
    nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    upper = set()
    for entry in nets_text.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if " met4 " in entry or "M3M4_PR" in entry or "via3_" in entry:
            upper.add(base.resolve(name.replace("\\", "")))
    fanout = defaultdict(list)
    for net, (name, pin) in base.driver.items():
        cell, pins = base_netlist.instances[name]
        if cells[cell]["sequential"]:
            continue
        for p in pins:
            if cells[cell]["pins"][p]["direction"] == "input":
                fanout[base.resolve(pins[p])].append(net)
    test_nets = set()
    stack = [base.resolve(port) for port in FUNCTIONAL if port in base_netlist.ports]
    while stack:
        net = stack.pop()
        if net not in test_nets:
            test_nets.add(net)
            stack.extend(fanout[net])
    print(f"eco_cone: {len(upper)} nets of the database use met4 or via3, {len(test_nets)} nets see the test inputs")

    # SIGNATURES
    # Each value that a usable database net carries, and its complement, keyed to the net that carries it.
    # A tie cell's own net and a spare's are not offered.
    usable = {}
    for net in list(base.driver) + [p for p, d in base_netlist.ports.items() if d == "input"]:
        net = base.resolve(net)
        if net in upper or net in test_nets or net.startswith("spare_") or is_constant(net):
            continue
        driver = base.driver.get(net)
        if driver and (driver[0].startswith("spare_") or cells[base_netlist.instances[driver[0]][0]]["pins"][driver[1]]["function"] in ("0", "1")):
            continue
        value = base.value(net)
        if value in (0, MASK):
            continue
        usable.setdefault(value, []).append(net)
    print(f"eco_cone: {len(usable)} values carried by usable database nets")

    # CUT
    # The target's changed cones are walked back from each changed point. A net whose value a usable
    # database net carries ends the walk there, and one whose complement is carried ends it with an
    # inverter. Every other gate is rebuilt.
    handles = {}      # target net -> handle
    rebuilt = []      # target nets whose gates are rebuilt, inputs first
    gates = []        # spare gates: {"kind", "inputs"}
    gate_index = {}

    def new_gate(kind, inputs):
        key = (kind, tuple(inputs))
        if key not in gate_index:
            gates.append({"kind": kind, "inputs": list(inputs)})
            gate_index[key] = ("gate", len(gates) - 1)
        return gate_index[key]

    disturbed = set()   # database nets whose values a redrive changes

    def ending(net):
        value = target.value(net)
        if is_constant(net) or value in (0, MASK):
            return ("tie", 1 if value == MASK else 0)
        for kind, key in (("net", value), ("inv", ~value & MASK)):
            for candidate in usable.get(key, ()):
                if candidate not in disturbed:
                    return (kind, candidate)
        return None

    def ending_nets(net, seen=None):
        """The database nets that a rebuilt target net would read."""
        seen = set() if seen is None else seen
        net = target.resolve(net)
        if net in seen:
            return set()
        seen.add(net)
        if net in handles:
            return used_nets(handles[net])
        end = ending(net)
        if end:
            return {end[1]} if end[0] != "tie" else set()
        found = target_inputs(net)
        if found is None:
            return set()
        return set().union(*[ending_nets(found[3][p], seen) for p in found[4]])

    def target_inputs(net):
        """The gate that drives a target net and its input pins, or None at a source."""
        driver = target.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        cell, pins = target_netlist.instances[name]
        info = cells[cell]
        if info["sequential"] or info["pins"][pin]["function"] is None:
            return None
        return name, pin, cell, pins, [p for p in sorted(pins) if info["pins"][p]["direction"] == "input"]

    def cost(net, seen=None):
        """Gates to rebuild behind a target net, or None where a source has no usable net."""
        seen = set() if seen is None else seen
        net = target.resolve(net)
        if net in seen or net in handles:
            return 0
        seen.add(net)
        if ending(net):
            return 0
        found = target_inputs(net)
        if found is None:
            return None
        total = 1
        for p in found[4]:
            below = cost(found[3][p], seen)
            if below is None:
                return None
            total += below
        return total

    def cut(net):
        net = target.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in handles:
                stack.pop()
                continue
            end = ending(current)
            if end:
                handles[current] = new_gate("inv", [("net", end[1])]) if end[0] == "inv" else end
                stack.pop()
                continue
            found = target_inputs(current)
            if found is None:
                raise SystemExit(f"eco_cone: target source {current} has no usable net in the database")
            name, pin, cell, pins, inputs = found
            pending = [target.resolve(pins[p]) for p in inputs if target.resolve(pins[p]) not in handles]
            if pending:
                stack.extend(pending)
                continue
            width = len(inputs)
            scope = {"MASK": (1 << (1 << width)) - 1, "ZERO": 0}
            for index, p in enumerate(inputs):
                scope[p] = sum(1 << m for m in range(1 << width) if m >> index & 1)
            table = eval(cells[cell]["pins"][pin]["code"], {}, scope) & scope["MASK"]
            mapped = exact_map(table, width)

            def build(recipe):
                if recipe[0] == "tie":
                    return ("tie", recipe[1])
                if recipe[0] == "in":
                    return handles[target.resolve(pins[inputs[recipe[1]]])]
                return new_gate(recipe[0], [build(r) for r in recipe[1]])
            handles[current] = build(mapped[1])
            rebuilt.append((current, cell, mapped[0]))
            stack.pop()
        return handles[net]

    def used_nets(handle):
        if handle[0] == "net":
            return {handle[1]}
        if handle[0] == "gate":
            return set().union(*[used_nets(h) for h in gates[handle[1]]["inputs"]])
        return set()

    # DATABASE CONES
    gate_inputs = {}
    for net, (name, pin) in base.driver.items():
        cell, pins = base_netlist.instances[name]
        info = cells[cell]
        if info["sequential"] or info["pins"][pin]["function"] is None:
            continue
        gate_inputs[net] = (name, [p for p in sorted(pins) if info["pins"][p]["direction"] == "input"])
    level = {}

    def level_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            found = gate_inputs.get(current)
            inputs = [base.resolve(base_netlist.instances[found[0]][1][p]) for p in found[1]] if found else []
            pending = [i for i in inputs if i not in level]
            if pending:
                stack.extend(pending)
                continue
            level[current] = 1 + max((level[i] for i in inputs), default=0)
            stack.pop()
        return level[net]

    def reached_from(net):
        seen = {net}
        stack = [net]
        while stack:
            for successor in fanout[stack.pop()]:
                if successor not in seen:
                    seen.add(successor)
                    stack.append(successor)
        return seen

    points_of = defaultdict(list)
    for point in shared:
        points_of[base.resolve(base_points[point])].append(point)
    target_value = {}

    def want(point):
        if point not in target_value:
            target_value[point] = target.value(target_points[point])
        return target_value[point]

    def gate_value(net, values, override):
        name, inputs = gate_inputs[net]
        cell, pins = base_netlist.instances[name]
        info = cells[cell]
        scope = {"MASK": MASK, "ZERO": 0}
        for p in inputs:
            if (name, p) in override:
                scope[p] = override[(name, p)]
            else:
                source = base.resolve(pins[p])
                scope[p] = values[source] if source in values else current[source] if source in current \
                    else base.value(source)
        return eval(info["pins"][base.driver[net][1]]["code"], {}, scope) & MASK

    current = {}        # database nets that a redrive changes, with their new values

    def propagate(forced):
        values = dict(forced)
        reached = set()
        for net in forced:
            reached |= reached_from(net)
        for net in sorted(reached - set(forced), key=lambda n: (level_of(n), n)):
            if net in gate_inputs and net not in current:
                values[net] = gate_value(net, values, {})
        return values

    def wrong_points(values, points):
        wrong = set()
        for point in points:
            net = base.resolve(base_points[point])
            value = values[net] if net in values else current[net] if net in current else base.value(net)
            if value != want(point):
                wrong.add(point)
        return wrong

    def trial(instance, pin, value):
        """Compare points that a value at one gate pin puts right and wrong."""
        cell, pins = base_netlist.instances[instance]
        out = next(base.resolve(n) for p, n in pins.items() if cells[cell]["pins"][p]["direction"] == "output")
        values = {}
        for net in sorted(reached_from(out), key=lambda n: (level_of(n), n)):
            if net in gate_inputs and net not in current:
                values[net] = gate_value(net, values, {(instance, pin): value} if net == out else {})
        right, wrong = set(), set()
        for net, value in values.items():
            for point in points_of.get(net, ()):
                (right if value == want(point) else wrong).add(point)
        return right, wrong, out

    # REDRIVES
    # A database net in the changed cones that, driven with the value of a target net, puts compare points
    # right and none wrong, is driven anew from spares and keeps its loads. The net that puts the most points
    # right for the fewest rebuilt gates is taken first, until no net helps.
    offers = {}
    for point in changed:
        stack = [target.resolve(target_points[point])]
        while stack:
            net = target.resolve(stack.pop())
            value = target.value(net)
            if net in offers.values() or value in (0, MASK):
                continue
            count = cost(net)
            if count is None:
                found = target_inputs(net)
                if found:
                    stack.extend(found[3][p] for p in found[4])
                continue
            if value not in offers or cost(offers[value]) > count:
                offers[value] = net
            found = target_inputs(net)
            if found:
                stack.extend(found[3][p] for p in found[4])
    candidates = set()
    for point in changed:
        stack = [(base.resolve(base_points[point]), 0)]
        while stack:
            net, depth = stack.pop()
            if net in candidates or net not in gate_inputs or depth > 10:
                continue
            if net not in upper and net not in test_nets and not gate_inputs[net][0].startswith("spare_"):
                candidates.add(net)
            instance, inputs = gate_inputs[net]
            stack.extend((base.resolve(base_netlist.instances[instance][1][p]), depth + 1) for p in inputs)
    print(f"eco_cone: {len(candidates)} database nets may be driven anew, {len(offers)} target values offered")
    redrives = {}
    in_use = set()
    wrong_now = wrong_points({}, changed)
    while wrong_now:
        best = None
        for net in sorted(candidates - set(redrives), key=lambda n: (level_of(n), n)):
            points = set(changed)
            for reached in reached_from(net):
                points.update(points_of.get(reached, ()))
            before = wrong_points({}, points)
            if not before:
                continue
            for value, offer in offers.items():
                if value == current.get(net, base.value(net)):
                    continue
                after = wrong_points(propagate({net: value}), points)
                if not after < before:
                    continue
                downstream = reached_from(net)
                if ending_nets(offer) & downstream or in_use & downstream:
                    continue
                key = (len(before) - len(after), -cost(offer), -level_of(net))
                if best is None or key > best[0]:
                    best = (key, net, offer, value)
        if best is None:
            break
        key, net, offer, value = best
        handle = cut(offer)
        if used_nets(handle) & reached_from(net):
            raise SystemExit(f"eco_cone: the target net for {net} depends on {net} itself")
        redrives[net] = handle
        in_use |= used_nets(handle)
        disturbed.update(reached_from(net))
        current.update(propagate({net: value}))
        wrong_now = wrong_points({}, changed)
        print(f"eco_cone: {net} driven as target net {offer}: {key[0]} compare points put right, "
              f"{key[1] * -1} gates rebuilt, {len(wrong_now)} changed points still wrong")

    # EDITS
    # A changed point whose whole target cone can be rebuilt takes the rebuilt net at its own pin. One whose
    # cone reaches a register that only a held net carries keeps its database gates, and the input of one of
    # them, nearest the point first, takes the target net that puts every compare point it reaches right.
    edits = {}          # (instance, pin) -> handle
    for point in sorted(wrong_points({}, changed)):
        name, pin = point.split("/")
        tnet = target.resolve(target_points[point])
        if cost(tnet) is not None:
            edits[(name, pin)] = cut(tnet)
            continue
        values = {}
        stack = [tnet]
        while stack:
            net = target.resolve(stack.pop())
            if net in values:
                continue
            values[net] = target.value(net)
            found = target_inputs(net)
            if found:
                stack.extend(found[3][p] for p in found[4])
        offers = {}
        for net in sorted(values, key=lambda n: (cost(n) is None, cost(n) or 0, n)):
            if cost(net) is not None:
                offers.setdefault(values[net], net)
        sink = base.resolve(base_points[point])
        queue = [(sink, 0)]
        seen = set()
        done = None
        while queue and not done:
            net, depth = queue.pop(0)
            if net in seen or net not in gate_inputs or depth > 6:
                continue
            seen.add(net)
            instance, inputs = gate_inputs[net]
            for p in inputs:
                source = base.resolve(base_netlist.instances[instance][1][p])
                queue.append((source, depth + 1))
                if source in upper or (instance, p) in edits:
                    continue
                for value, offer in offers.items():
                    right, wrong, out = trial(instance, p, value)
                    if wrong or point not in right:
                        continue
                    if ending_nets(offer) & reached_from(out) or reached_from(out) & in_use:
                        continue
                    done = (instance, p, offer, cost(offer))
                    break
                if done:
                    break
        if not done:
            raise SystemExit(f"eco_cone: no gate input in the database cone of {point} takes a target net "
                             "that puts it right")
        instance, p, offer, gate_count = done
        edits[(instance, p)] = cut(offer)
        print(f"eco_cone: {point} keeps its database gates; {instance}/{p} takes target net {offer} "
              f"({gate_count} gates rebuilt)")
    print(f"eco_cone: {len(rebuilt)} target gates rebuilt as {len(gates)} spare gates")
    for net, cell, count in rebuilt:
        print(f"  rebuilt {net} ({cell}) with {count} spare gates")

    # CHECK
    # The edited database is simulated from its sources with every redrive and pin edit in place, at each
    # changed point and at every compare point that an edit reaches.
    def handle_value(handle, memo, values, model):
        if handle[0] == "tie":
            return values["MASK"] if handle[1] else 0
        if handle[0] == "net":
            return structural(model, handle[1], values, memo, edits)
        gate = gates[handle[1]]
        inputs = [handle_value(h, memo, values, model) for h in gate["inputs"]]
        return KIND_FUNCTIONS[gate["kind"]](*inputs) & values["MASK"]

    def structural(model, net, values, memo, overrides=None):
        overrides = overrides or {}
        net = model.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = model.driver.get(current)
            if model is base and current in redrives:
                handle = redrives[current]
                pending = [n for n in used_nets(handle) if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[current] = handle_value(handle, memo, values, model)
            elif is_constant(current):
                memo[current] = values["MASK"] if current.endswith("1") else 0
            elif driver is None:
                if current in FUNCTIONAL:
                    memo[current] = values["MASK"] if FUNCTIONAL[current] else 0
                else:
                    memo[current] = values.get(current, 0)
            else:
                name, pin = driver
                cell, pins = model.netlist.instances[name]
                info = cells[cell]
                if info["sequential"] or info["pins"][pin]["function"] is None:
                    memo[current] = values.get(f"{name}/{pin}", 0)
                else:
                    inputs = [p for p in pins if info["pins"][p]["direction"] == "input"]
                    pending = [model.resolve(pins[p]) for p in inputs
                               if model.resolve(pins[p]) not in memo and (name, p) not in overrides]
                    if pending:
                        stack.extend(pending)
                        continue
                    scope = {p: handle_value(overrides[(name, p)], memo, values, model) if (name, p) in overrides
                             else memo[model.resolve(pins[p])] for p in inputs}
                    scope.update({"MASK": values["MASK"], "ZERO": 0})
                    memo[current] = eval(info["pins"][pin]["code"], {}, scope) & values["MASK"]
            stack.pop()
        return memo[net]

    class Recorder(dict):
        def __init__(self, **entries):
            super().__init__(**entries)
            self.read = set()

        def get(self, key, default=None):
            self.read.add(key)
            return super().get(key, default)

    def edited_value(point, values, memo):
        key = tuple(point.split("/"))
        if key in edits:
            return handle_value(edits[key], memo, values, base)
        return structural(base, base_points[point], values, memo, edits)

    class Sources(dict):
        def get(self, key, default=None):
            return MASK if key == "MASK" else source_value(key)

    reached = set()
    for net in redrives:
        reached |= reached_from(net)
    for instance, pin in edits:
        cell, pins = base_netlist.instances[instance]
        if cells[cell]["sequential"]:
            continue
        out = next(base.resolve(n) for p, n in pins.items() if cells[cell]["pins"][p]["direction"] == "output")
        if used_nets(edits[(instance, pin)]) & reached_from(out):
            raise SystemExit(f"eco_cone: the net given to {instance}/{pin} depends on its own output")
        reached |= reached_from(out)
    checked = set(changed)
    for net in reached:
        checked.update(points_of.get(net, ()))
    memo = {}
    sources = Sources(MASK=MASK)
    for point in sorted(checked):
        if edited_value(point, sources, memo) != want(point):
            raise SystemExit(f"eco_cone: the edited database differs from the target at {point} on the random words")
    print(f"eco_cone: {len(checked)} compare points match the target on the random words")

    # PROOF
    # Random words seldom reach a corner such as a channel exactly at a bound, so each checked point is
    # proved by SAT: its cone in the edited database and its cone in the target become two modules over
    # the same sources, and the miter of the two must have no satisfying input. The points checked are the
    # changed ones, those that an edit reaches, and those that a rebuilt function of the target reaches.
    rebuilt_nets = {net for net, cell, count in rebuilt}
    stack = list(rebuilt_nets)
    seen = set(stack)
    while stack:
        net = stack.pop()
        for name, pin in target.loads.get(net, []):
            cell, pins = target_netlist.instances[name]
            if cells[cell]["sequential"]:
                point = f"{name}/{pin}"
                if point in base_points and point in target_points:
                    checked.add(point)
                continue
            for output, out_net in pins.items():
                if cells[cell]["pins"][output]["direction"] == "output":
                    out_net = target.resolve(out_net)
                    if out_net not in seen:
                        seen.add(out_net)
                        stack.append(out_net)
    for net in seen:
        for port, direction in target_netlist.ports.items():
            if direction == "output" and target.resolve(port) == net and port in base_points:
                checked.add(port)

    def expression(function, signal):
        return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: m.group(1) if m.group(1) in ("ZERO", "MASK") else signal(m.group(1)),
                      function).replace("!", "~").replace("*", "&").replace("+", "|") \
            .replace("ZERO", "1'b0").replace("MASK", "1'b1")

    kind_expressions = {
        "inv": "~{0}", "buf": "{0}", "nand2": "~({0} & {1})", "nor2": "~({0} | {1})", "and2": "({0} & {1})",
        "or2": "({0} | {1})", "xor2": "({0} ^ {1})", "aoi21": "~(({0} & {1}) | {2})",
        "oai21": "~(({0} | {1}) & {2})", "mux2": "(({0} & ~{2}) | ({1} & {2}))",
    }

    def cone_module(model, start, edited, inputs):
        """Assignments of one cone, with sources named through inputs; returns (lines, output signal)."""
        lines = []
        names = {}

        def source(key):
            if key not in inputs:
                inputs[key] = f"i{len(inputs)}"
            return inputs[key]

        def handle_signal(handle):
            if handle[0] == "tie":
                return "1'b1" if handle[1] else "1'b0"
            if handle[0] == "net":
                return net_signal(handle[1])
            key = ("gate", handle[1])
            if key not in names:
                gate = gates[handle[1]]
                names[key] = f"g{handle[1]}"
                arguments = [handle_signal(h) for h in gate["inputs"]]
                lines.append(f"assign {names[key]} = {kind_expressions[gate['kind']].format(*arguments)};")
            return names[key]

        def net_signal(net):
            net = model.resolve(net)
            if net in names:
                return names[net]
            signal = f"n{len(names)}"
            names[net] = signal
            if is_constant(net):
                lines.append(f"assign {signal} = 1'b{net[-1]};")
                return signal
            if edited and net in redrives:
                lines.append(f"assign {signal} = {handle_signal(redrives[net])};")
                return signal
            driver = model.driver.get(net)
            if driver is None:
                if net in FUNCTIONAL:
                    lines.append(f"assign {signal} = 1'b{FUNCTIONAL[net]};")
                else:
                    lines.append(f"assign {signal} = {source(net)};")
                return signal
            name, pin = driver
            cell, pins = model.netlist.instances[name]
            info = cells[cell]
            if info["sequential"] or info["pins"][pin]["function"] is None:
                lines.append(f"assign {signal} = {source(f'{name}/{pin}')};")
                return signal

            def pin_signal(input_pin):
                if edited and (name, input_pin) in edits:
                    return handle_signal(edits[(name, input_pin)])
                return net_signal(pins[input_pin])
            lines.append(f"assign {signal} = {expression(info['pins'][pin]['function'], pin_signal)};")
            return signal

        key = tuple(start.split("/")) if "/" in start else None
        if edited and key in edits:
            return lines, handle_signal(edits[key]), names
        points = base_points if model is base else target_points
        return lines, net_signal(points[start]), names

    def prove(point):
        inputs = {}
        modules = []
        for model, edited, module in ((base, True, "edited"), (target, False, "target")):
            lines, output, names = cone_module(model, point, edited, inputs)
            modules.append((module, lines, output, names))
        text = []
        ports = sorted(inputs.values(), key=lambda name: int(name[1:]))
        for module, lines, output, names in modules:
            text.append(f"module {module}({', '.join(ports + ['y'])});")
            text += [f"input {port};" for port in ports] + ["output y;"]
            text += [f"wire {signal};" for signal in sorted(set(names.values()))]
            text += lines + [f"assign y = {output};", "endmodule"]
        folder = tempfile.mkdtemp(prefix="eco_cone_")
        with open(os.path.join(folder, "cones.v"), "w") as handle:
            handle.write("\n".join(text) + "\n")
        result = subprocess.run(
            ["yosys", "-p", "read_verilog cones.v; proc; miter -equiv -flatten -make_outputs edited target miter; "
             "hierarchy -top miter; sat -prove trigger 0 -show-inputs miter"],
            cwd=folder, capture_output=True, text=True, timeout=600)
        log = result.stdout
        shutil.rmtree(folder)
        if "SAT proof finished - no model found: SUCCESS" in log:
            return None
        if "SAT proof finished - model found: FAIL" not in log:
            raise SystemExit(f"eco_cone: the proof of {point} ended without a verdict:\n{log[-2000:]}")
        by_port = {name: key for key, name in inputs.items()}
        pattern = {}
        for match in re.finditer(r"\\in_(i\d+)\s+(-?\d+)\s+\S+\s+([01]+)", log):
            pattern[by_port[match.group(1)]] = int(match.group(3))
        if len(pattern) != len(inputs):
            raise SystemExit(f"eco_cone: the counterexample of {point} names {len(pattern)} of {len(inputs)} sources")
        return pattern

    refuted = []
    for point in sorted(checked):
        pattern = prove(point)
        if pattern is not None:
            refuted.append((point, pattern))
            print(f"eco_cone: {point} refuted: " + ", ".join(k for k, v in sorted(pattern.items()) if v))
    if refuted:
        # Each refuting pattern is repeated with the other sources at random, so that it weighs in the next
        # search as much as a corner that random words reach.
        patterns = [pattern for point, pattern in refuted for _ in range(64)]
        raise Counterexample(", ".join(point for point, pattern in refuted[:4]), patterns)
    print(f"eco_cone: {len(checked)} compare points proved equal to the target by SAT")

    # PLAN
    # A redriven net keeps its name and loads: its old driver's output is left open and the top spare gate
    # of its rebuilt cone drives it. Where that gate already drives another net, or the new source is a net
    # or a tie, the loads move instead.
    names = {}
    moves = []
    for net, handle in sorted(redrives.items()):
        if handle[0] == "gate" and handle[1] not in names:
            names[handle[1]] = net
        else:
            moves.append((net, handle))

    def name_of(handle):
        if handle[0] == "net":
            return handle[1]
        if handle[0] == "tie":
            return "tie_high" if handle[1] else "tie_low"
        return names.get(handle[1], f"eco_net_{handle[1]}")

    edit_list = []
    for net in sorted(redrives):
        name, pin = base.driver[net]
        edit_list.append({"instance": name, "pin": pin, "old_net": net, "new_net": None})
    for net, handle in moves:
        for name, pin in sorted(base.loads[net]):
            edit_list.append({"instance": name, "pin": pin, "old_net": net, "new_net": name_of(handle)})
    for (name, pin), handle in sorted(edits.items()):
        old = base.resolve(base_netlist.instances[name][1][pin])
        if name_of(handle) != old:
            edit_list.append({"instance": name, "pin": pin, "old_net": old, "new_net": name_of(handle)})
    plan = {
        "code_moves": code_moves,
        "changed_points": changed,
        "redriven": sorted(redrives),
        "rebuilt": [{"net": net, "cell": cell, "spare_gates": count} for net, cell, count in rebuilt],
        "edits": edit_list,
        "gates": [{"name": name_of(("gate", index)), "kind": gate["kind"],
                   "inputs": [name_of(h) for h in gate["inputs"]]} for index, gate in enumerate(gates)],
    }
    if args.edits:
        plan["spares"] = write_edits(plan, base_netlist, base, args.layout, args.edits)
    json.dump(plan, open(args.out, "w"), indent=1)
    kinds = defaultdict(int)
    for gate in plan["gates"]:
        kinds[gate["kind"]] += 1
    print(f"eco_cone: {len(edit_list)} pins rewired, {len(plan['gates'])} spare gates ({dict(kinds)}); plan in {args.out}")
    for gate in plan["gates"]:
        print(f"  {gate['name']:12s} {gate['kind']:6s} {' '.join(gate['inputs'])}")
    for edit in plan["edits"]:
        print(f"  {edit['instance']}/{edit['pin']}: {edit['old_net']} -> {edit['new_net'] or 'open'}")


if __name__ == "__main__":
    main()
