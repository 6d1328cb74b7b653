#!/usr/bin/env python3

import argparse
import bisect
import math
import re
import sys

UTILIZATION = (0.44, 0.48)
ASPECT_RATIO = (1.2, 1.4)
HALO = 10.0
TILE = 6.9
TILE_SLACK = 0.8
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.05
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"

# Columns west to east, with the side of their port-0 data pins.
NORTH_ROW = [("u_coef_ram", "east"), ("u_transform_ram", "west"), ("u_inverse_ram0", "east"),
             ("u_inverse_ram1", "west"), ("u_factor_ram", "east")]
SOUTH_ROW = [("u_ring_ram", "east"), ("u_spectrum_ram0", "west"), ("u_spectrum_ram1", "east"),
             ("u_reference_ram", "west"), ("u_output_ram", "east")]
ORIENTATION = {("north", "east"): "W", ("north", "west"): "FW",
               ("south", "east"): "FE", ("south", "west"): "E"}
CHANNELS = {("north", 0): (62.9, 63.7), ("north", 2): (62.9, 63.7),
            ("south", 0): (62.9, 63.7), ("south", 2): (66.0, 70.0)}
TRANSFORM_GAP = (28.0, 36.0)
BACK_GAP_MAX = 2 * HALO + TILE
EAST_CHANNEL_MIN = 28.0

WEST_PINS = re.compile(r"in_valid$|in_ready$|in_data\[\d+\]$")
DRIVE_PINS = re.compile(r"drv_strobe$|drv_data\[\d+\]$")
RESPONSE_PINS = re.compile(r"rsp_valid$|rsp_ready$|rsp_data\[\d+\]$")
SOUTH_PINS = re.compile(r"clk$|scan_clk$|rst_n$|test_mode$|scan_en$|scan_in\[\d\]$|scan_out\[\d\]$")

# SPARE ISLANDS
# A 19 x 3 grid over the central channel, and logic islands at half its pitch in the east four columns.
# An island starts as two rows of cells around its grid point, the wider about 31 um long, and detailed
# placement moves them up to about 10 um more, so every spare must lie within 25 um of its point. The
# pitch is fitted over all islands, which averages out legalization, so 1 um still fails a grid of 18 or
# 20 columns.
SPARE_GRID = (19, 3)
SPARE_EAST_COLUMNS = 4
SPARE_PITCH = (120.4, 122.1)
SPARE_PITCH_SLACK = 1.0
SPARE_REACH = 25.0
SPARE_KINDS = {"tie": "conb_1", "nand2": "nand2_2", "nor2": "nor2_2", "and2": "and2_2", "or2": "or2_2",
               "inv": "inv_2", "aoi21": "a21oi_2", "oai21": "o21ai_2", "mux2": "mux2_2", "xor2": "xor2_2",
               "buf": "buf_4", "flop": "sdfrtp_1"}
SPARE = re.compile(r"spare_c(\d\d)r(\d)_([a-z0-9]+)$")
SPARE_FLOP = re.compile(r"spare_\S*_flop$")

TAP = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)")
DIODE = re.compile(r"sky130_fd_sc_hd__diode")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
PASS_CELL = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "soft": [], "wire_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, step = float(match.group(1)), float(match.group(2)), int(match.group(3)), float(match.group(5))
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", match.group(3))
        if place:
            design["components"][match.group(1)] = (match.group(2), float(place.group(2)) / units,
                                                    float(place.group(3)) / units, place.group(4))
        else:
            design["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        body = match.group(3)
        layers = re.findall(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", body)
        location = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        design["pins"][match.group(1)] = ("SPECIAL" in body, layers, location)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1)):
            if "SOFT" in match.group(1):
                design["soft"].append([float(match.group(i)) / units for i in range(2, 6)])

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        body = match.group(2)
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        # The router writes its pin vias on li1 with no segment, so only segments and patches count as wiring.
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)[^()\n]*\( [^)]* \) (?:\(|RECT)", body))
    return design


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("sky130_sram"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name.split(".")[0].split("/")[0]] = (x, y, x + width, y + height, orient)
    return boxes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def off_tile(edge):
    distance = edge % TILE
    return min(distance, TILE - distance)


def check_macros(report, design, boxes, core):
    for row_name, row in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        missing = [name for name, _ in row if name not in boxes]
        report.check(f"macros {row_name}", not missing, f"missing {missing}" if missing else "all five placed")
        if missing:
            continue
        placed = [boxes[name] for name, _ in row]
        order = sorted(range(5), key=lambda i: placed[i][0])
        report.check(f"macro order {row_name}", order == list(range(5)), " ".join(name for name, _ in row))
        for (name, side), box in zip(row, placed):
            expected = ORIENTATION[(row_name, side)]
            report.check(f"orientation {name}", box[4] == expected, f"{box[4]}, expected {expected}")
            flush = abs(box[1] - core[1]) < 0.01 if row_name == "south" else abs(box[3] - core[3]) < 0.01
            report.check(f"flush {name}", flush, f"y {box[1]:.2f} to {box[3]:.2f}")
            edge = box[2] if side == "east" else box[0]
            report.check(f"tile grid {name}", off_tile(edge) <= TILE_SLACK,
                         f"data edge {edge:.2f} is {off_tile(edge):.2f} um off a {TILE} um tile line")
        report.check(f"west edge {row_name}", abs(placed[0][0] - core[0]) < 0.01, f"{placed[0][0]:.2f}")
        for i in range(4):
            gap = placed[i + 1][0] - placed[i][2]
            if (row_name, i) in CHANNELS:
                low, high = CHANNELS[(row_name, i)]
                report.check(f"data channel {row[i][0]}|{row[i + 1][0]}", low - 0.01 <= gap <= high, f"{gap:.2f} um")
            elif row[i][0] == "u_transform_ram":
                low, high = TRANSFORM_GAP
                report.check("gap behind u_transform_ram", low - 0.01 <= gap <= high, f"{gap:.2f} um")
            else:
                report.check(f"back gap {row[i][0]}|{row[i + 1][0]}", 0 < gap <= BACK_GAP_MAX, f"{gap:.2f} um")
        east = core[2] - placed[4][2]
        report.check(f"east channel {row_name}", east >= EAST_CHANNEL_MIN - 0.01, f"{east:.2f} um")


def placeable_area(design, boxes):
    row_height = 2.72
    total = blocked = 0.0
    for x0, y0, x1 in design["rows"]:
        row = (x0, y0, x1, y0 + row_height)
        total += (x1 - x0) * row_height
        pieces = []
        for soft in design["soft"]:
            if overlap(row, soft):
                pieces.append((max(x0, soft[0]), min(x1, soft[2])))
        covered, end = 0.0, None
        for start, stop in sorted(pieces):
            if end is None or start > end:
                covered += stop - start
                end = stop
            elif stop > end:
                covered += stop - end
                end = stop
        blocked += covered * row_height
    return total - blocked


def cell_area(design, sizes):
    area = 0.0
    for master, *_ in design["components"].values():
        if master.startswith("sky130_fd_sc_hd__") and not TAP.match(master):
            width, height = sizes[master]
            area += width * height
    return area


def check_keepouts(report, design, sizes, boxes):
    in_halo, in_gap = [], []
    gaps = []
    for row in (NORTH_ROW, SOUTH_ROW):
        placed = [boxes[name] for name, _ in row if name in boxes]
        for west, east in zip(placed, placed[1:]):
            if east[0] - west[2] < EAST_CHANNEL_MIN:
                gaps.append((west[2], west[1], east[0], west[3]))
    halos = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in boxes.values()]
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("sky130_sram") or x is None:
            continue
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        if any(overlap(box, halo) for halo in halos):
            in_halo.append(name)
        if any(overlap(box, gap) for gap in gaps):
            in_gap.append(name)
    report.check("halos", not in_halo, f"{len(in_halo)} cells within {HALO} um of a macro {in_halo[:3]}")
    report.check("back gaps", not in_gap, f"{len(in_gap)} cells in {len(gaps)} closed gaps {in_gap[:3]}")

    unblocked = []
    for row_name, row in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        placed = [boxes[name] for name, _ in row if name in boxes]
        channels = [(w[2], w[1], e[0], w[3]) for w, e in zip(placed, placed[1:]) if e[0] - w[2] >= EAST_CHANNEL_MIN]
        channels.append((placed[-1][2], placed[-1][1], design["core"][2], placed[-1][3]))
        for channel in channels:
            rows = [r for r in design["rows"] if overlap((r[0], r[1], r[2], r[1] + 2.72), channel)
                    and channel[1] <= r[1] and r[1] + 2.72 <= channel[3]]
            for x0, y0, x1 in rows:
                piece = (max(x0, channel[0]), y0, min(x1, channel[2]), y0 + 2.72)
                if not any(s[0] <= piece[0] + 0.01 and s[2] >= piece[2] - 0.01 and s[1] <= y0 + 0.01
                           and s[3] >= y0 + 2.71 for s in design["soft"]):
                    unblocked.append((row_name, round(channel[0], 2)))
                    break
    report.check("channel blockages", not unblocked, f"data channels without a soft blockage {unblocked}")


def check_pins(report, design, boxes, drive_half):
    die = design["die"]
    frontage = (boxes["u_ring_ram"][3], boxes["u_coef_ram"][1])
    middle = sum(frontage) / 2
    mouth = (boxes["u_spectrum_ram1"][2], boxes["u_reference_ram"][0])
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, (special, layers, location) in design["pins"].items():
        if special:
            continue
        if location is None:
            report.check(f"pin {name}", False, "not placed")
            continue
        x, y = location
        side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                   (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        sides[side].append((name, x, y))
    wrong = [n for n, x, y in sides["west"] if not WEST_PINS.match(n) or not frontage[0] < y < frontage[1]]
    wrong += [n for n, x, y in sides["north"]]
    wrong += [n for n, x, y in sides["south"] if not SOUTH_PINS.match(n) or not mouth[0] < x < mouth[1]]
    drive = [y for n, x, y in sides["east"] if DRIVE_PINS.match(n)]
    response = [y for n, x, y in sides["east"] if RESPONSE_PINS.match(n)]
    wrong += [n for n, x, y in sides["east"] if not (DRIVE_PINS.match(n) or RESPONSE_PINS.match(n))]
    expected = {"west": 34, "east": 67, "south": 21}
    for side, count in expected.items():
        report.check(f"pins {side}", len(sides[side]) == count, f"{len(sides[side])} pins, expected {count}")
    report.check("pin sides", not wrong, f"misplaced {wrong[:5]}")
    if drive and response:
        report.check("response pins north half", middle < min(response) and max(response) < frontage[1],
                     f"y {min(response):.1f} to {max(response):.1f}")
    if drive and response and drive_half == "south":
        report.check("drive pins south half", frontage[0] < min(drive) and max(drive) < middle,
                     f"y {min(drive):.1f} to {max(drive):.1f}, middle {middle:.1f}")
        free = min(response) - middle
        needed = middle - min(drive)
        report.check("rev B drive slots", free >= needed,
                     f"{free:.1f} um free north of the middle for {needed:.1f} um of drive pins")
    elif drive and response:
        report.check("drive pins north half", middle < min(drive) and max(drive) < min(response),
                     f"y {min(drive):.1f} to {max(drive):.1f}, middle {middle:.1f}, response link from "
                     f"{min(response):.1f}")
    for name, (special, layers, location) in design["pins"].items():
        allowed = (SUPPLY_LAYER,) if special else SIGNAL_LAYERS
        if not set(layers) <= set(allowed):
            report.check(f"pin layer {name}", False, f"{layers}")


def next_scan_stage(design, outputs, loads, drivers, net, scan_out):
    """Scan flops (or the scan output) that a net reaches through buffers and inverters."""
    reached, frontier, seen = [], [net], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if ("PIN", scan_out) in design["nets"].get(net, []):
            reached.append(None)
        for instance, pin in loads.get(net, []):
            master = design["components"][instance][0]
            if SCAN_FLOP.match(master) and pin == "SCD":
                reached.append(instance)
            elif PASS_CELL.match(master):
                for out in outputs[master]:
                    if (instance, out) in drivers:
                        frontier.append(drivers[(instance, out)])
    return reached


def trace_chains(design, outputs):
    drivers, loads = {}, {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                continue
            master = design["components"].get(instance, ("",))[0]
            if pin in outputs.get(master, ()):
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    chains, errors = {}, []
    for index in range(CHAIN_COUNT):
        scan_out = f"scan_out[{index}]"
        net, chain = f"scan_in[{index}]", []
        while True:
            reached = next_scan_stage(design, outputs, loads, drivers, net, scan_out)
            if reached == [None]:
                break
            if len(reached) != 1 or reached[0] in chain:
                errors.append(f"chain {index} reaches {len(reached)} next stages after {len(chain)} flops")
                break
            chain.append(reached[0])
            net = drivers.get((reached[0], "Q"))
            if net is None:
                errors.append(f"chain {index} flop {reached[0]} drives no net")
                break
        chains[index] = chain
    return chains, errors


def check_chains(report, design, outputs, spares=False):
    chains, errors = trace_chains(design, outputs)
    report.check("chain tracing", not errors, "; ".join(errors[:4]) if errors else f"{CHAIN_COUNT} chains traced")
    lengths = [len(chain) for chain in chains.values()]
    spare_flops = {n for n in design["components"] if SPARE_FLOP.match(n)} if spares else set()
    flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c[0])} - spare_flops
    on_chains = [f for chain in chains.values() for f in chain]
    report.check("chain cover", len(on_chains) == len(set(on_chains)) and set(on_chains) - spare_flops == flops,
                 f"{len(set(on_chains) - spare_flops)} of {len(flops)} scan flops on a chain, "
                 f"{len(on_chains) - len(set(on_chains))} twice")
    if spares:
        # A spare flop waits for a metal change, with D, SCD and SCE tied low, so it must stay off the chains.
        stray = sorted(set(on_chains) & spare_flops)
        report.check("spare flops", not stray, f"{len(spare_flops) - len(stray)} of {len(spare_flops)} outside the "
                     f"chains" + (f", on a chain {stray[:3]}" if stray else ""))
    if min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.check("chain balance", spread <= CHAIN_SPREAD, f"lengths {lengths}, spread {spread:.1%}")
    else:
        report.check("chain balance", False, f"lengths {lengths}")
    ends = [chain[-1] for chain in chains.values() if chain and "sync1" in chain[-1]]
    report.check("chain ends", not ends, f"chains ending on a synchronizer first stage {ends}")


def centre(design, sizes, name):
    master, x, y, _ = design["components"][name]
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def island_name(key):
    return f"c{key[0]:02d}r{key[1]}"


def farthest(cells, spares):
    """The cell farthest from its nearest spare, as (distance, name)."""
    spares = sorted(spares)
    xs = [x for x, _ in spares]
    worst = (0.0, None)
    for name, (x, y) in cells:
        best = math.inf
        high = bisect.bisect_left(xs, x)
        low = high - 1
        while low >= 0 or high < len(xs):
            west = x - xs[low] if low >= 0 else math.inf
            east = xs[high] - x if high < len(xs) else math.inf
            if min(west, east) >= best:
                break
            if west <= east:
                best = min(best, math.hypot(west, y - spares[low][1]))
                low -= 1
            else:
                best = min(best, math.hypot(east, y - spares[high][1]))
                high += 1
        if best > worst[0]:
            worst = (best, name)
    return worst


def check_spares(report, design, sizes, boxes, core):
    # GRID
    # The grid spans the core's width and the channel between the macro rows, as the spare script finds them.
    middle = (core[1] + core[3]) / 2
    bottom = max(box[3] for box in boxes.values() if box[3] < middle)
    top = min(box[1] for box in boxes.values() if box[1] >= middle)
    columns, rows = SPARE_GRID
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (top - bottom) / rows
    east_column = 2 * (columns - SPARE_EAST_COLUMNS) - 1
    planned = {}
    for column in range(2 * columns - 1):
        for row in range(2 * rows - 1):
            coarse = column % 2 == 0 and row % 2 == 0
            if coarse or column >= east_column:
                point = (core[0] + (0.5 + column / 2) * pitch_x, bottom + (0.5 + row / 2) * pitch_y)
                planned[(column, row)] = (point, coarse)

    # NAMES AND KINDS
    islands, unnamed = {}, []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            unnamed.append(name)
            continue
        key = (int(match.group(1)), int(match.group(2)))
        islands.setdefault(key, {})[match.group(3)] = name
    cells = sum(len(kinds) for kinds in islands.values())
    missing = sorted(set(planned) - set(islands))
    extra = sorted(set(islands) - set(planned))
    coarse_count = sum(1 for _, coarse in planned.values() if coarse)
    report.check("spare islands", not missing and not extra and not unnamed,
                 f"{len(islands)} islands with {cells} spare cells, planned {coarse_count} coarse and "
                 f"{len(planned) - coarse_count} dense east of column {east_column}"
                 + (f", missing {[island_name(key) for key in missing[:5]]}" if missing else "")
                 + (f", off the grid {[island_name(key) for key in extra[:5]]}" if extra else "")
                 + (f", names without an island {unnamed[:3]}" if unnamed else ""))

    wrong = []
    for key, kinds in sorted(islands.items()):
        if key not in planned:
            continue
        expected = set(SPARE_KINDS) if planned[key][1] else set(SPARE_KINDS) - {"flop"}
        if expected - set(kinds):
            wrong.append(f"{island_name(key)} lacks {' '.join(sorted(expected - set(kinds)))}")
        if set(kinds) - expected:
            wrong.append(f"{island_name(key)} has {' '.join(sorted(set(kinds) - expected))} too")
        for kind, name in kinds.items():
            master = design["components"][name][0]
            if kind in SPARE_KINDS and master != "sky130_fd_sc_hd__" + SPARE_KINDS[kind]:
                wrong.append(f"{name} is {master}")
    report.check("spare kinds", not wrong, "; ".join(wrong[:3]) if wrong else
                 f"coarse islands hold {len(SPARE_KINDS)} kinds, dense ones all but the flop")

    # PLACEMENT AND PITCH
    unplaced, worst, centroids = [], (0.0, None), []
    for key, kinds in islands.items():
        if key not in planned:
            continue
        (x, y), _ = planned[key]
        points = []
        for name in kinds.values():
            if design["components"][name][1] is None:
                unplaced.append(name)
                continue
            point = centre(design, sizes, name)
            points.append(point)
            worst = max(worst, (math.hypot(point[0] - x, point[1] - y), name))
        if points:
            centroids.append((key, sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    report.check("spare placement", not unplaced and worst[0] <= SPARE_REACH,
                 f"farthest {worst[1]} at {worst[0]:.1f} um from its grid point, limit {SPARE_REACH} um"
                 + (f", unplaced {unplaced[:3]}" if unplaced else ""))

    def slope(pairs):
        mean_index = sum(i for i, _ in pairs) / len(pairs)
        mean_place = sum(p for _, p in pairs) / len(pairs)
        spread = sum((i - mean_index) ** 2 for i, _ in pairs)
        return sum((i - mean_index) * (p - mean_place) for i, p in pairs) / spread if spread else math.nan

    measured = (slope([(column / 2, x) for (column, _), x, _ in centroids]),
                slope([(row / 2, y) for (_, row), _, y in centroids])) if centroids else (math.nan, math.nan)
    report.check("spare pitch", all(abs(m - p) <= SPARE_PITCH_SLACK for m, p in zip(measured, SPARE_PITCH)),
                 f"{measured[0]:.2f} x {measured[1]:.2f} um between islands, planned {SPARE_PITCH[0]} x "
                 f"{SPARE_PITCH[1]} um within {SPARE_PITCH_SLACK} um, grid from the channel {pitch_x:.2f} x "
                 f"{pitch_y:.2f} um")

    # DISTANCE TO THE NEAREST SPARE
    # Every point of the channel lies within half a grid cell's diagonal of a coarse island's point, and
    # every spare within its reach of its own point, so their sum bounds the distance to each coarse kind.
    bound = math.hypot(*SPARE_PITCH) / 2 + SPARE_REACH
    inside, outside = [], []
    for name, (master, x, y, _) in design["components"].items():
        if (x is None or not master.startswith("sky130_fd_sc_hd__") or TAP.match(master) or DIODE.match(master)
                or name.startswith("spare_")):
            continue
        point = centre(design, sizes, name)
        (inside if bottom <= point[1] <= top else outside).append((name, point))
    print(f"INFO spare distance over {len(inside)} logic cells in the channel, y {bottom:.2f} to {top:.2f} um, "
          f"and {len(outside)} outside it")
    for kind in SPARE_KINDS:
        spares = [centre(design, sizes, kinds[kind]) for kinds in islands.values()
                  if kind in kinds and design["components"][kinds[kind]][1] is not None]
        if not spares:
            report.check(f"spare distance {kind}", False, "no spare of this kind is placed")
            continue
        distance, name = farthest(inside, spares)
        far_out = farthest(outside, spares)
        report.check(f"spare distance {kind}", distance <= bound,
                     f"{distance:.1f} um from {name} in the channel, bound {bound:.1f} um; "
                     f"{far_out[0]:.1f} um from {far_out[1]} outside it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after scan replacement, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--least-utilization", type=float, default=UTILIZATION[0],
                        help="lower bound, for a netlist on an outline frozen by an earlier revision")
    parser.add_argument("--drive-half", choices=("south", "north"), default="south",
                        help="half of the east frontage that holds the drive pins, south in rev A and north in rev B")
    parser.add_argument("--spares", action="store_true",
                        help="check the spare islands, and keep the spare flops off the chains (rev C)")
    args = parser.parse_args()
    report = Report()

    settings = read_config(args.config)
    sizes, outputs = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    die = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    placed["core"] = core

    report.check("routing layers", settings.get("MIN_ROUTING_LAYER") == "met1"
                 and settings.get("MAX_ROUTING_LAYER") == "met4",
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    wires = placed["wire_layers"] - set(SIGNAL_LAYERS)
    report.check("signal wires", not wires, f"signal wiring on {sorted(wires)}" if wires else "none above met4")
    report.check("die area", all(abs(a - b) < 0.01 for a, b in zip(die, placed["die"])), f"{placed['die']}")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.check("aspect ratio", ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1], f"{ratio:.3f}")

    boxes = macro_boxes(placed, sizes)
    earlier = report.failures
    check_macros(report, placed, boxes, core)
    if report.failures > earlier:
        print("FAIL floorplan: macros are not where the plan puts them, later checks skipped")
        return 1

    area = placeable_area(floorplan, boxes)
    netlist = cell_area(floorplan, sizes)
    utilization = netlist / area
    report.check("utilization", args.least_utilization <= utilization <= UTILIZATION[1],
                 f"{utilization:.1%} ({netlist:.0f} um2 of scan netlist cells over {area:.0f} um2 that may hold cells)")
    print(f"INFO placed utilization {cell_area(placed, sizes) / placeable_area(placed, boxes):.1%} "
          "with the cells that placement added")

    check_keepouts(report, placed, sizes, boxes)
    check_pins(report, placed, boxes, args.drive_half)
    check_chains(report, placed, outputs, args.spares)
    if args.spares:
        check_spares(report, placed, sizes, boxes, core)

    print(f"{'FAIL' if report.failures else 'PASS'} floorplan: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
