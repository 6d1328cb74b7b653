#!/usr/bin/env python3
import json
import re
import sys

FLOP = re.compile(r"^\s*\\\$(a|s|al)?dffe?\s", re.M)
WIRE = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+|\w+)\s*\)")


def ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = text[text.index("{"):]
    module = json.loads(text)["modules"][top]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def check_ports(golden_json, candidate_json, top, constants):
    golden = ports(golden_json, top)
    candidate = ports(candidate_json, top)
    added = []
    for name, (direction, width) in candidate.items():
        if name not in golden:
            # Only a held input may be new, and it reaches the reference as an unread input.
            if direction != "input" or name not in constants:
                sys.exit(f"port {name} of rev C is not in rev B and is no held input")
            added.append((name, width))
        elif golden[name] != (direction, width):
            sys.exit(f"port {name} differs: rev B {golden[name]}, rev C {candidate[name]}")
    for name in golden:
        if name not in candidate:
            sys.exit(f"port {name} of rev B is missing in rev C")
    return added


def add_inputs(reference, top, added):
    with open(reference) as handle:
        text = handle.read()
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"module {top} not found in {reference}")
    names = "".join(f"{name}, " for name, _ in added)
    declarations = "".join(
        f"  input {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};\n" for name, width in added
    )
    end = text.index(";", header.end()) + 2
    text = text[:header.end()] + names + text[header.end():end] + declarations + text[end:]
    with open(reference, "w") as handle:
        handle.write(text)


def register_bits(reference, output):
    # The list keeps every rev B register bit in the netlist, also bits that nothing reads, so that each
    # one finds its partner in a paired proof.
    with open(reference) as handle:
        text = handle.read()
    widths = {}
    for match in WIRE.finditer(text):
        name = match.group(3).lstrip("\\")
        widths[name] = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
    bits = []
    for flop in FLOP.finditer(text):
        q_pin = Q_PIN.search(text, flop.end())
        name = q_pin.group(1).lstrip("\\")
        span = widths.get(name)
        if span is None:
            bits.append(name)
        else:
            low, high = min(span), max(span)
            bits.extend(f"{name}[{index}]" for index in range(low, high + 1))
    with open(output, "w") as handle:
        handle.write("\n".join(bits) + "\n")


def main():
    command = sys.argv[1]
    if command == "ports":
        golden_json, candidate_json, top, reference = sys.argv[2:6]
        constants = sys.argv[6:]
        added = check_ports(golden_json, candidate_json, top, constants)
        if added:
            add_inputs(reference, top, added)
        for name, _ in added:
            print(name)
    elif command == "registers":
        register_bits(sys.argv[2], sys.argv[3])
    else:
        sys.exit(f"unknown command {command}")


if __name__ == "__main__":
    main()
