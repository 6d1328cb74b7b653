import argparse
import collections
import csv
import re
import sys

CLASSES = ("sram", "clock", "sequential", "combinational")


def cell_class(instance, cell):
    if cell.startswith("sky130_sram_"):
        return "sram"
    if re.match(r"clkbuf_|clkload|cts_", instance) or re.search(r"__(sdlclkp|dlclkp)_", cell):
        return "clock"
    if instance.startswith("u_clock_mux"):
        return "clock"
    if re.search(r"__(s?df|s?edf|dl[xr])", cell):
        return "sequential"
    return "combinational"


def unit_of(instance):
    # Registers, gates and macros keep their hierarchical names; other cells are named by synthesis
    # and the flow, so they are counted as unassigned.
    match = re.match(r"(u_[a-z0-9_]+)[./]", instance)
    return match.group(1) if match else "(flat)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--sram-mw", type=float, default=2.5)
    args = parser.parse_args()

    totals = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    rows = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            power_mw = float(row["total_w"]) * 1e3
            kind = cell_class(row["instance"], row["cell"])
            totals[kind] += power_mw
            units[unit_of(row["instance"])][kind] += power_mw
            if kind == "sram":
                totals["sram_fixed"] += args.sram_mw
                units[unit_of(row["instance"])]["sram_fixed"] += args.sram_mw
    if rows == 0:
        sys.exit("power_by_unit: no instances read")

    liberty = sum(totals[kind] for kind in CLASSES)
    print(f"classes: sram_liberty {totals['sram']:.2f} clock {totals['clock']:.2f} "
          f"sequential {totals['sequential']:.2f} combinational {totals['combinational']:.2f} mW")
    print(f"total: {liberty + totals['sram_fixed']:.2f} mW with {totals['sram_fixed']:.2f} mW fixed, "
          f"{liberty:.2f} mW without")
    print(f"{'unit':24s} {'sram':>8s} {'clock':>8s} {'seq':>8s} {'comb':>8s} {'total':>8s}")
    order = sorted(units, key=lambda name: -sum(units[name][kind] for kind in CLASSES))
    for name in order:
        values = [units[name][kind] for kind in CLASSES]
        print(f"{name:24s} " + " ".join(f"{value:8.2f}" for value in values) + f" {sum(values):8.2f}")


if __name__ == "__main__":
    main()
