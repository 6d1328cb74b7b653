"""Compare the figures of two sign-off runs of one level, as a release record needs them.

Usage: python3 scripts/compare_figures.py BEFORE_DIR AFTER_DIR [--digits N]

Each folder is a sign-off run's output folder holding report.json. Every figure of either run is
printed with both values, rounded to N significant digits (default 6), and marked 'equal' or 'DIFFERS'.
The verdict of both runs is printed first. The exit status is 1 if a figure differs or is missing from
one run, 2 if a report cannot be read.
"""
import argparse
import json
import math
import sys
from pathlib import Path


def load(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"compare figures: cannot read {path}: {error}")
        sys.exit(2)
    if "figures" not in report or "verdict" not in report:
        print(f"compare figures: {path} has no figures or no verdict")
        sys.exit(2)
    return report


def rounded(value, digits):
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        if value == 0 or not math.isfinite(value):
            return value
        return round(value, digits - 1 - int(math.floor(math.log10(abs(value)))))
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--digits", type=int, default=6)
    args = parser.parse_args()
    before, after = load(args.before), load(args.after)
    print(f"verdict before {before['verdict']}, after {after['verdict']}")
    differ = 0
    names = sorted(set(before["figures"]) | set(after["figures"]))
    for name in names:
        old = rounded(before["figures"].get(name), args.digits)
        new = rounded(after["figures"].get(name), args.digits)
        same = name in before["figures"] and name in after["figures"] and old == new
        differ += not same
        print(f"{'equal  ' if same else 'DIFFERS'} {name} {old} {new}")
    print(f"compare figures: {len(names) - differ} of {len(names)} equal")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
