#!/usr/bin/env python3

import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")
MAX_INSERTION = 3.5
MAX_SKEW = 0.6

LINE = {
    "corner": re.compile(r"corner (\S+)$"),
    "parasitics": re.compile(r"parasitics (spef|placement)$"),
    "clocks": re.compile(r"clocks (\S+( \S+)*)$"),
    "sink": re.compile(r"sink (register|macro) (\S+) (-?\d+\.\d+)$"),
    "tied": re.compile(r"tied (register|macro) (\S+)$"),
    "unclocked": re.compile(r"unclocked (register|macro) (\S+)$"),
    "end": re.compile(r"end$"),
}


class ReportError(Exception):
    pass


def read_report(path):
    report = {"sinks": {}, "tied": [], "unclocked": [], "ended": False}
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line:
                continue
            if report["ended"]:
                raise ReportError(f"{path}:{number}: text after the end line")
            for kind, pattern in LINE.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise ReportError(f"{path}:{number}: unparsed line: {line[:80]}")
            if kind in ("corner", "parasitics", "clocks"):
                if kind in report:
                    raise ReportError(f"{path}:{number}: second {kind} line")
                report[kind] = match.group(1)
            elif kind == "sink":
                report["sinks"][match.group(2)] = (match.group(1), float(match.group(3)))
            elif kind in ("tied", "unclocked"):
                report[kind].append(match.group(2))
            else:
                report["ended"] = True
    for key in ("corner", "parasitics", "clocks"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    if not report["ended"]:
        raise ReportError(f"{path}: no end line, the report is cut short")
    if not report["sinks"]:
        raise ReportError(f"{path}: no clock sinks")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report of scripts/clock_report.tcl for each corner")
    args = parser.parse_args()

    failures = []
    reports = {}
    for path in args.reports:
        try:
            report = read_report(path)
        except (OSError, ReportError) as error:
            failures.append(str(error))
            continue
        if report["corner"] in reports:
            failures.append(f"{path}: corner {report['corner']} given twice")
        reports[report["corner"]] = report

    for corner in CORNERS:
        if corner not in reports:
            failures.append(f"corner {corner}: no report")
    for corner in reports:
        if corner not in CORNERS:
            failures.append(f"corner {corner}: not a corner of this design")

    print(f"{'corner':8} {'parasitics':10} {'registers':>9} {'macros':>6} {'earliest':>8} {'latest':>8} {'skew':>6}")
    sink_sets = {}
    for corner in CORNERS:
        report = reports.get(corner)
        if report is None:
            continue
        sinks = report["sinks"]
        sink_sets[corner] = set(sinks)
        registers = sum(1 for kind, _ in sinks.values() if kind == "register")
        macros = len(sinks) - registers
        earliest = min(sinks, key=lambda pin: sinks[pin][1])
        latest = max(sinks, key=lambda pin: sinks[pin][1])
        first, last = sinks[earliest][1], sinks[latest][1]
        skew = last - first
        print(f"{corner:8} {report['parasitics']:10} {registers:9d} {macros:6d} {first:8.3f} {last:8.3f} {skew:6.3f}")
        print(f"         earliest {earliest}, latest {latest}")

        if macros == 0:
            failures.append(f"corner {corner}: no SRAM clock pin among the sinks")
        for pin in report["unclocked"]:
            failures.append(f"corner {corner}: {pin} has no clock and is not tied off")
        if last > MAX_INSERTION:
            failures.append(f"corner {corner}: insertion {last:.3f} ns at {latest}, over {MAX_INSERTION} ns")
        if skew > MAX_SKEW:
            failures.append(f"corner {corner}: skew {skew:.3f} ns, over {MAX_SKEW} ns")

    if len(set(map(frozenset, sink_sets.values()))) > 1:
        failures.append("the corners do not list the same clock sinks")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
