#!/usr/bin/env python3
"""Per-unit setup table from the endpoint slacks and worst paths that unit_timing.tcl writes."""
import argparse
import json
import math
import os
import sys


def unit_of(name, cell):
    if cell == "port":
        return "output ports"
    parts = name.split("/")[0].split(".")
    for part in parts:
        if part in ("u_mac_lane", "u_rsqrt_unit", "u_butterfly"):
            return part[2:]
    first = parts[0]
    if first.endswith("_ram") or first[:-1].endswith("_ram"):
        return "sram_512x32"
    if first.startswith("u_"):
        return first[2:]
    return "top"


def path_split(path_file):
    with open(path_file) as handle:
        checks = json.load(handle)["checks"]
    if not checks:
        raise ValueError(f"{path_file}: no path")
    check = checks[0]
    points = check["source_path"]
    logic = 0.0
    wire = 0.0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] == before["instance"] and after["instance"] != "":
            logic += step
        else:
            wire += step
    start = check["startpoint"]
    return start, check["endpoint"], logic * 1e9, wire * 1e9, len(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--write-worst", help="write the worst endpoint of each unit, for the path pass")
    parser.add_argument("--json-dir", help="the path pass's JSON files, in the order of --write-worst")
    parser.add_argument("--margin", type=float, default=0.5, help="count endpoints below this slack too")
    args = parser.parse_args()

    units = {}
    gates = {}
    with open(args.endpoints) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "endpoint":
                sys.exit(f"unit_timing: unparsed line: {line.rstrip()}")
            _, name, cell, slack = fields
            slack = float(slack)
            unit = unit_of(name, cell)
            table = gates if name.endswith("/GATE") else units
            entry = table.setdefault(unit, {"worst": math.inf, "pin": None, "failing": 0, "near": 0, "count": 0})
            entry["count"] += 1
            if slack < 0:
                entry["failing"] += 1
            if slack < args.margin:
                entry["near"] += 1
            if slack < entry["worst"]:
                entry["worst"] = slack
                entry["pin"] = name
    if not units:
        sys.exit("unit_timing: no endpoint read")

    order = sorted(units, key=lambda unit: units[unit]["worst"])
    if args.write_worst:
        with open(args.write_worst, "w") as handle:
            for unit in order:
                handle.write(units[unit]["pin"] + "\n")
        return

    print(f"{'unit':16} {'endpoints':>9} {'worst':>7} {'failing':>7} {'<' + str(args.margin):>6}  "
          f"{'logic':>6} {'wire':>6} {'pins':>4}  worst path")
    for index, unit in enumerate(order):
        entry = units[unit]
        split = ""
        if args.json_dir:
            path_file = os.path.join(args.json_dir, f"path_{index}.json")
            start, end, logic, wire, points = path_split(path_file)
            split = f"{logic:6.3f} {wire:6.3f} {points:4d}  {start} -> {end}"
        print(f"{unit:16} {entry['count']:9d} {entry['worst']:7.3f} {entry['failing']:7d} {entry['near']:6d}  {split}")
    print()
    print("clock gate enables")
    for unit in sorted(gates, key=lambda unit: gates[unit]["worst"]):
        entry = gates[unit]
        print(f"{unit:16} {entry['count']:9d} {entry['worst']:7.3f} {entry['failing']:7d} {entry['near']:6d}  "
              f"{entry['pin']}")
    failing = sum(entry["failing"] for entry in list(units.values()) + list(gates.values()))
    print()
    print(f"unit_timing: {failing} endpoints below zero")


if __name__ == "__main__":
    main()
