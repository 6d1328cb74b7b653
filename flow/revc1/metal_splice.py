#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

LAYERS = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
HELD = ("li1", "via3", "met4", "via4", "met5")
FILL_LAYERS = ("met1", "met2", "met3")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SECTION_HEAD = re.compile(r"^([A-Z]+) (\d+) ;$")
PATH_OPTIONS = {"MASK": 1, "STYLE": 1, "TAPERRULE": 1, "TAPER": 0}


class SpliceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().split("\n")
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")


def tech_vias(path):
    """Cut and metal layers of each via in the technology LEF."""
    kinds = {}
    vias = {}
    layer = via = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer is not None:
            kinds[layer] = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            vias[via].append(words[1])
        elif via is not None and words[0] == "END" and words[1:] == [via]:
            via = None
    if not vias:
        raise SpliceError(f"{path}: no VIA definitions")
    return kinds, vias


class Def:
    """A DEF file as lines, with the span and statements of each section."""

    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.sections = {}
        self.loose = []
        current = None
        for number, line in enumerate(self.lines):
            head = SECTION_HEAD.match(line)
            if current is None and head:
                current = head.group(1)
                self.sections[current] = {"head": number, "statements": []}
            elif current is not None and line.startswith(f"END {current}"):
                self.sections[current]["end"] = number
                current = None
            elif current is not None and line.strip():
                statements = self.sections[current]["statements"]
                if line.lstrip().startswith("- ") or not statements or statements[-1]["closed"]:
                    statements.append({"first": number, "last": number, "closed": False})
                statements[-1]["last"] = number
                statements[-1]["closed"] = line.rstrip().endswith(";")
            elif line.strip() and not line.startswith("#"):
                self.loose.append(" ".join(line.split()))
        if current is not None:
            raise SpliceError(f"{path}: section {current} has no end")
        for name, section in self.sections.items():
            for statement in section["statements"]:
                if not statement["closed"]:
                    raise SpliceError(f"{path}: unterminated statement at line {statement['first'] + 1} in {name}")

    def text(self, statement):
        return " ".join(" ".join(self.lines[statement["first"]:statement["last"] + 1]).split())

    def statements(self, name):
        if name not in self.sections:
            return {}
        result = {}
        for statement in self.sections[name]["statements"]:
            text = self.text(statement)
            words = text.split()
            if words[0] != "-" or len(words) < 2:
                raise SpliceError(f"{self.path}: unparsed line {statement['first'] + 1} in {name}")
            result[words[1]] = statement
        return result


def split_net(text):
    """Name, connections, other options and wiring words of a NETS statement."""
    words = text.rstrip(";").split()
    name = words[1]
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        close = words.index(")", position)
        connections.append(" ".join(words[position + 1:close]))
        position = close + 1
    options = []
    wiring = []
    in_wiring = False
    while position < len(words):
        word = words[position]
        if word == "+" and position + 1 < len(words):
            in_wiring = words[position + 1] in WIRING
        (wiring if in_wiring else options).append(word)
        position += 1
    return name, sorted(connections), " ".join(options), wiring


def via_cut(name, kinds, vias):
    if name not in vias:
        raise SpliceError(f"via {name} is defined neither in the DEF nor in the technology LEF")
    cuts = [layer for layer in vias[name] if kinds.get(layer) == "CUT"]
    if len(cuts) != 1:
        raise SpliceError(f"via {name} has no single cut layer")
    return cuts[0]


def wiring_shapes(name, wiring, kinds, vias):
    """Shapes of regular wiring, each with the layer that it is counted on: a via by its cut."""
    shapes = []
    position = 0
    layer = None
    point = None
    while position < len(wiring):
        word = wiring[position]
        if word in ("+", "NEW") or word in WIRING:
            position += 1
            if position < len(wiring) and wiring[position] not in ("+", "NEW") + WIRING:
                layer = wiring[position]
                point = None
                position += 1
            continue
        if word == "(":
            close = wiring.index(")", position)
            values = wiring[position + 1:close]
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            if "*" in (x, y):
                raise SpliceError(f"net {name}: a point repeats a coordinate that was never given")
            new_point = (int(x), int(y))
            if point is not None:
                ends = tuple(sorted([point, new_point]))
                shapes.append((layer, ("path",) + ends[0] + ends[1]))
            point = new_point
            position = close + 1
        elif word == "RECT":
            values = [int(value) for value in wiring[position + 2:position + 6]]
            if wiring[position + 1] != "(" or wiring[position + 6] != ")" or point is None:
                raise SpliceError(f"net {name}: unparsed RECT")
            shapes.append((layer, ("rect", point[0] + values[0], point[1] + values[1],
                                   point[0] + values[2], point[1] + values[3])))
            position += 7
        elif word == "VIRTUAL":
            close = wiring.index(")", position)
            point = None
            position = close + 1
        elif word in PATH_OPTIONS:
            position += 1 + PATH_OPTIONS[word]
        elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]$]*", word):
            if point is None:
                raise SpliceError(f"net {name}: via {word} without a point")
            shapes.append((via_cut(word, kinds, vias), ("via", word) + point))
            metals = [other for other in vias[word] if kinds.get(other) == "ROUTING"]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if layer == metals[0] else metals[0]
            position += 1
        else:
            raise SpliceError(f"net {name}: unparsed wiring word {word}")
        if layer is not None and layer not in LAYERS:
            raise SpliceError(f"net {name}: unknown layer {layer}")
    return shapes


def def_vias(design):
    """Layers of the vias that the DEF defines, and each definition's lines."""
    layers = {}
    lines = {}
    for name, statement in design.statements("VIAS").items():
        words = design.text(statement).split()
        found = []
        for position, word in enumerate(words):
            if word == "LAYERS":
                found += words[position + 1:position + 4]
            elif word in ("RECT", "POLYGON") and words[position - 1] == "+":
                found.append(words[position + 1])
        if not found:
            raise SpliceError(f"{design.path}: via {name} names no layers")
        layers[name] = list(dict.fromkeys(found))
        lines[name] = design.lines[statement["first"]:statement["last"] + 1]
    return layers, lines


def fills(design):
    return design.sections["FILLS"]["statements"] if "FILLS" in design.sections else []


def fill_key(design, statement):
    words = design.text(statement).split()
    if words[:2] != ["-", "LAYER"] or len(words) < 4:
        raise SpliceError(f"{design.path}: unparsed fill at line {statement['first'] + 1}")
    return words[2], " ".join(words)


def main():
    parser = argparse.ArgumentParser(
        description="Splice the changed nets' wiring from the scratch routing session into the changed DEF.")
    parser.add_argument("--start", required=True, help="rev C's final DEF, which the change starts from")
    parser.add_argument("--changed", required=True, help="the changed DEF, with the changed nets unwired")
    parser.add_argument("--routed", required=True, help="DEF of the scratch routing session")
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--out", required=True, help="final DEF to write")
    args = parser.parse_args()
    try:
        splice(args)
    except SpliceError as error:
        print(f"FAIL metal_splice: {error}")
        return 1
    return 0


def splice(args):
    kinds, vias = tech_vias(args.tech_lef)
    names = [line.strip() for line in read_lines(args.nets) if line.strip()]
    if not names:
        raise SpliceError(f"{args.nets} names no net")
    start = Def(args.start)
    changed = Def(args.changed)
    routed = Def(args.routed)
    for design in (start, changed, routed):
        if "NETS" not in design.sections:
            raise SpliceError(f"{design.path}: no NETS section")

    # VIAS
    start_vias, _ = def_vias(start)
    changed_vias, _ = def_vias(changed)
    routed_vias, routed_via_lines = def_vias(routed)
    for name, layers in start_vias.items():
        if changed_vias.get(name) != layers:
            raise SpliceError(f"via {name} of the start DEF is missing or different in the changed DEF")
    known = dict(vias)
    known.update(changed_vias)

    # SPLICE
    changed_nets = changed.statements("NETS")
    routed_nets = routed.statements("NETS")
    replacements = {}
    added_vias = {}
    unwired = []
    for name in names:
        if name not in changed_nets:
            raise SpliceError(f"net {name} is not in the changed DEF")
        if name not in routed_nets:
            raise SpliceError(f"net {name} is not in the routed DEF")
        statement = changed_nets[name]
        _, connections, options, wiring = split_net(changed.text(statement))
        if wiring:
            raise SpliceError(f"net {name} still has wiring in the changed DEF")
        routed_statement = routed_nets[name]
        _, routed_connections, routed_options, routed_wiring = split_net(routed.text(routed_statement))
        if routed_connections != connections:
            raise SpliceError(f"net {name} has other connections in the routed DEF")
        if not routed_wiring:
            if len(connections) > 1:
                raise SpliceError(f"net {name} got no wiring")
            unwired.append(name)
            continue
        for word in routed_wiring:
            if word in routed_vias and word not in vias:
                if word in changed_vias and changed_vias[word] != routed_vias[word]:
                    raise SpliceError(f"via {word} is defined differently in the routed DEF")
                if word not in changed_vias:
                    added_vias[word] = routed_via_lines[word]
                    known[word] = routed_vias[word]
        for layer, shape in wiring_shapes(name, routed_wiring, kinds, known):
            if layer in HELD:
                raise SpliceError(f"net {name} has a new shape on {layer}: {shape}")
        lines = routed.lines[routed_statement["first"]:routed_statement["last"] + 1]
        for index, line in enumerate(lines):
            cut = min((line.find(f"+ {word}") for word in WIRING if f"+ {word}" in line), default=-1)
            if cut >= 0:
                starts_line = cut == len(line) - len(line.lstrip())
                wiring_lines = [line if starts_line else "      " + line[cut:]] + lines[index + 1:]
                break
        else:
            raise SpliceError(f"net {name}: wiring not found in the routed DEF")
        if " ".join(wiring_lines).replace(";", " ").split() != routed_wiring or routed_options != options:
            raise SpliceError(f"net {name}: the routed DEF gives options after its wiring or other options")
        kept = changed.lines[statement["first"]:statement["last"] + 1]
        kept[-1] = kept[-1].rstrip()[:-1].rstrip()
        replacements[statement["first"]] = (statement["last"], kept + wiring_lines)
    regular = {name for name, statement in routed_nets.items() if split_net(routed.text(statement))[3]}
    extra = sorted(regular - set(names))
    if extra:
        raise SpliceError(f"the routed DEF has wiring on nets outside the change: {' '.join(extra[:5])}")

    # FILL
    changed_fills = [(fill_key(changed, statement), statement) for statement in fills(changed)]
    routed_fills = {fill_key(routed, statement) for statement in fills(routed)}
    if routed_fills - {key for key, _ in changed_fills}:
        raise SpliceError("the routed DEF has fill that the changed DEF lacks")
    removed_fills = [(key, statement) for key, statement in changed_fills if key not in routed_fills]
    for (layer, text), statement in removed_fills:
        if layer not in FILL_LAYERS:
            raise SpliceError(f"fill on {layer} would be removed: {text}")
        replacements[statement["first"]] = (statement["last"], [])

    # OUTPUT
    heads = {}
    if removed_fills:
        section = changed.sections["FILLS"]
        heads[section["head"]] = f"FILLS {len(changed_fills) - len(removed_fills)} ;"
    if added_vias:
        section = changed.sections["VIAS"]
        heads[section["head"]] = f"VIAS {len(changed_vias) + len(added_vias)} ;"
        end = section["end"]
        replacements[end] = (end, [line for lines in added_vias.values() for line in lines] + [changed.lines[end]])
    output = []
    number = 0
    while number < len(changed.lines):
        if number in replacements:
            last, lines = replacements[number]
            output += lines
            number = last + 1
            continue
        output.append(heads.get(number, changed.lines[number]))
        number += 1
    # The result keeps a name of its own until it has passed the comparison with the start.
    draft = f"{args.out}.draft"
    with open(draft, "w") as stream:
        stream.write("\n".join(output))

    # COMPARISON WITH THE START
    final = Def(draft)
    problems = compare(start, final, set(names), kinds, known)
    for problem in problems[:20]:
        print(f"FAIL frozen: {problem}")
    if problems:
        raise SpliceError(f"the result differs from the start DEF where it must not ({len(problems)} findings), "
                          f"draft left in {draft}")
    os.replace(draft, args.out)
    print(f"PASS metal_splice: {len(names) - len(unwired)} nets spliced, {len(unwired)} with one connection "
          f"left unwired, {len(removed_fills)} fill shapes removed, {len(added_vias)} via definitions added")


def net_shapes(design, statement, kinds, vias):
    name, connections, options, wiring = split_net(design.text(statement))
    return connections, options, wiring_shapes(name, wiring, kinds, vias)


def compare(start, final, names, kinds, vias):
    problems = []
    if start.loose != final.loose:
        problems.append("the lines outside the sections differ (die area, rows, tracks or units)")
    for section in start.sections:
        if section in ("NETS", "FILLS", "VIAS"):
            continue
        before = Counter(start.text(statement) for statement in start.sections[section]["statements"])
        after = Counter(final.text(statement) for statement in final.sections.get(section, {}).get("statements", []))
        differing = (before - after) + (after - before)
        if differing:
            first = next(iter(differing))[:80]
            problems.append(f"{section}: {sum(differing.values())} statements differ, first {first}")
    if set(final.sections) - set(start.sections):
        problems.append(f"new sections {sorted(set(final.sections) - set(start.sections))}")
    if not problems:
        kept = ", ".join(section for section in start.sections if section not in ("NETS", "FILLS", "VIAS"))
        print(f"unchanged from the start: {kept}, and the lines outside the sections (die area, rows, tracks)")

    masks = {"start": defaultdict(set), "final": defaultdict(set)}
    before_nets = start.statements("NETS")
    after_nets = final.statements("NETS")
    for name in sorted(set(before_nets) | set(after_nets)):
        old = net_shapes(start, before_nets[name], kinds, vias) if name in before_nets else ([], "", [])
        new = net_shapes(final, after_nets[name], kinds, vias) if name in after_nets else ([], "", [])
        for layer, shape in old[2]:
            masks["start"][layer].add(shape)
        for layer, shape in new[2]:
            masks["final"][layer].add(shape)
        if name not in names:
            if old[0] != new[0]:
                problems.append(f"net {name} changed its connections but is not routed again")
            if Counter(old[2]) != Counter(new[2]):
                problems.append(f"net {name} changed its wiring but is not in the change")
            continue
        held = sorted({layer for layer, _ in set(old[2]) - set(new[2]) if layer in HELD})
        if held:
            problems.append(f"net {name} loses its {' and '.join(held)} wiring of the start DEF; a changed net "
                            f"that uses via3 or met4 can only be rewired at its ends, which this flow does not do")

    start_fills = {fill_key(start, statement) for statement in fills(start)}
    final_fills = {fill_key(final, statement) for statement in fills(final)}
    fill_count = Counter(layer for layer, _ in start_fills)
    fill_removed = Counter(layer for layer, _ in start_fills - final_fills)
    fill_added = Counter(layer for layer, _ in final_fills - start_fills)
    added = {layer: masks["final"][layer] - masks["start"][layer] for layer in LAYERS}
    removed = {layer: masks["start"][layer] - masks["final"][layer] for layer in LAYERS}
    for layer in HELD:
        if added[layer] or removed[layer] or fill_added[layer] or fill_removed[layer]:
            problems.append(f"held layer {layer} changes")
    for layer in fill_added:
        problems.append(f"new fill on {layer}")

    # Shapes are counted by place, whatever their net, so a pin that changes nets on the same mcon adds nothing.
    print(f"{'layer':6} {'wiring':>8} {'added':>6} {'removed':>8} {'fill':>7} {'removed':>8}  held")
    for layer in LAYERS:
        print(f"{layer:6} {len(masks['start'][layer]):8} {len(added[layer]):6} {len(removed[layer]):8} "
              f"{fill_count[layer]:7} {fill_removed[layer]:8}  {'yes' if layer in HELD else ''}")
    return problems


if __name__ == "__main__":
    sys.exit(main())
