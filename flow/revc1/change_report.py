#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_wiring(path, names):
    """Wire length by layer, in um, of each named net of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    lengths = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        per_layer = Counter()
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            x = y = None
            length = 0
            for point in POINT.finditer(segment):
                nx = x if point.group(1) == "*" else int(point.group(1))
                ny = y if point.group(2) == "*" else int(point.group(2))
                if x is not None:
                    length += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
            per_layer[layer] += length / units
        lengths[match.group(1).replace("\\", "")] = per_layer
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    if "spares" not in plan:
        sys.exit("change_report: the plan names no spares")
    kinds = Counter()
    islands = defaultdict(Counter)
    for gate in plan["gates"]:
        spare = plan["spares"][gate["name"]]
        kinds[gate["kind"]] += 1
        islands[spare["island"]][gate["kind"]] += 1
    print(f"spares used: {sum(kinds.values())} in {len(islands)} islands")
    print("  by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for island in sorted(islands):
        print(f"  {island}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(islands[island].items())))
    print(f"nets driven anew: {len(plan['redriven'])}; pins moved: "
          f"{sum(1 for edit in plan['edits'] if edit['new_net'])}; drivers left open: "
          f"{sum(1 for edit in plan['edits'] if not edit['new_net'])}; code bits moved: {len(plan['code_moves'])}")

    names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    before = net_wiring(args.start, names)
    after = net_wiring(args.final, names)
    if set(after) != names:
        sys.exit(f"change_report: {len(names - set(after))} rerouted nets are missing from {args.final}")
    total_before = sum(sum(layers.values()) for layers in before.values())
    total_after = sum(sum(layers.values()) for layers in after.values())
    layers = Counter()
    for per_layer in after.values():
        layers.update(per_layer)
    print(f"nets rerouted: {len(names)}, {len(names) - len(before)} of them new")
    print(f"wire length of those nets: {total_before:.0f} um before, {total_after:.0f} um after, "
          f"{total_after - total_before:+.0f} um")
    print("  after, by layer: " + ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(layers.items())))
    print("  added or changed, largest first:")
    growth = sorted(names, key=lambda n: -(sum(after[n].values()) - sum(before.get(n, {}).values())))
    for name in growth[:8]:
        print(f"    {name}: {sum(before.get(name, {}).values()):.0f} -> {sum(after[name].values()):.0f} um")


if __name__ == "__main__":
    main()
