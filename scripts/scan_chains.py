#!/usr/bin/env python3
import argparse
import re
import sys

# Pins that drive a net. Every other pin of a cell is taken as an input.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df\w*_\d+$")
SPARE_FLOP = re.compile(r"spare_c\d\dr\d_flop$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def net_name(parts):
    # A bit select is joined back to one name, as in "scan_in[3]".
    return "".join(parts)


def read_netlist(path, top):
    """Return (ports, instances, assigns) of the module top, or of the last module in the file."""
    modules = {}
    stream = list(tokens(open(path).read()))
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        name = stream[position + 1]
        if "endmodule" not in stream[position:]:
            raise NetlistError(f"{path}: module {name} has no endmodule")
        end = stream.index("endmodule", position)
        modules[name] = stream[position + 2:end]
        position = end + 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")

    body = modules[top]
    statements = []
    current = []
    for token in body:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    ports = {}
    instances = {}
    assigns = []
    for statement in statements[1:]:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            width = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                width = (int(rest[1]), int(rest[3]))
                rest = rest[close + 1:]
            for name in (token for token in rest if token != ","):
                if width is None:
                    ports[name] = keyword
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = keyword
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            equals = statement.index("=")
            assigns.append((net_name(statement[1:equals]), net_name(statement[equals + 1:])))
        else:
            master, name = statement[0], statement[1]
            if len(statement) < 3 or statement[2] != "(":
                raise NetlistError(f"{path}: unparsed statement {' '.join(statement[:6])}")
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != "." or statement[index + 2] != "(":
                    raise NetlistError(f"{path}: unparsed connection in {name}")
                pin = statement[index + 1]
                depth = 1
                close = index + 3
                while depth:
                    if statement[close] == "(":
                        depth += 1
                    elif statement[close] == ")":
                        depth -= 1
                    close += 1
                connected = statement[index + 3:close - 1]
                if connected:
                    pins[pin] = net_name(connected)
                index = close
            instances[name] = (master, pins)
    return ports, instances, assigns


def trace_chains(ports, instances, assigns, count, spares=False):
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    raise NetlistError(f"net {net} has two drivers")
                driver[net] = (name, pin)
    alias = {target: source for target, source in assigns}

    scan_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    chains = []
    for index in range(count):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
            raise NetlistError(f"no ports {scan_in} and {scan_out}")

        net = scan_out
        flops = []
        inverted = False
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"chain {index} loops at net {net}")
            visited.add(net)
            if net in alias:
                net = alias[net]
                continue
            if ports.get(net) == "input":
                if net != scan_in:
                    raise NetlistError(f"chain {index} starts at {net}, not {scan_in}")
                break
            if net not in driver:
                raise NetlistError(f"chain {index}: net {net} has no driver")
            name, pin = driver[net]
            master, pins = instances[name]
            if name in scan_flops and pin in ("Q", "Q_N"):
                flops.append(name)
                inverted ^= pin == "Q_N"
                net = pins.get("SCD")
            elif BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inverted = not inverted
                net = pins.get("A")
            else:
                raise NetlistError(f"chain {index} passes through {master} {name} pin {pin}")
            if net is None:
                raise NetlistError(f"chain {index}: {name} has an open input")
        flops.reverse()
        chains.append((scan_in, scan_out, flops, inverted))

    placed = [flop for chain in chains for flop in chain[2]]
    if len(placed) != len(set(placed)):
        raise NetlistError("a scan flop sits in two chains")
    left = sorted(scan_flops - set(placed))
    if spares:
        # A spare flop serves only a later metal change, with D, SCD and SCE tied low, so it stands
        # outside the chains and must never be on one.
        chained = [flop for flop in placed if SPARE_FLOP.match(flop)]
        if chained:
            raise NetlistError(f"spare flop {chained[0]} sits in a chain")
        left = [flop for flop in left if not SPARE_FLOP.match(flop)]
    if left:
        raise NetlistError(f"{len(left)} scan flops in no chain, first {left[0]}")
    return chains


def read_report(path):
    """Chain lengths and flop order from the stitching record: a 'chain' line, then one flop a line."""
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain" and len(fields) == 5:
            current = int(fields[1])
            chains[current] = (int(fields[4]), [])
        elif line.startswith(" ") and current is not None and len(fields) == 1:
            chains[current][1].append(fields[0].replace("\\", ""))
        else:
            raise NetlistError(f"{path}:{number}: unparsed line")
    return chains


def main():
    parser = argparse.ArgumentParser(description="List the scan chains of a flat netlist, traced from each "
                                     "scan_out back to its scan_in.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="stitching record to compare with")
    parser.add_argument("--plusargs", help="write the chain count and lengths as plusargs to this file")
    parser.add_argument("--flops", action="store_true", help="list the flops of each chain")
    parser.add_argument("--spares", action="store_true", help="leave the spare flops of rev C's islands out")
    arguments = parser.parse_args()

    try:
        chains = trace_chains(*read_netlist(arguments.netlist, arguments.top), arguments.chains,
                              spares=arguments.spares)
        if arguments.report:
            recorded = read_report(arguments.report)
            if sorted(recorded) != list(range(arguments.chains)):
                raise NetlistError(f"{arguments.report}: chains {sorted(recorded)}")
            for index, (scan_in, scan_out, flops, inverted) in enumerate(chains):
                length, names = recorded[index]
                if length != len(flops) or names != flops:
                    raise NetlistError(f"chain {index}: netlist has {len(flops)} flops, record {length}, "
                                       f"or their order differs")
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    print(f"{'chain':>5}  {'from':<11} {'to':<12} {'length':>6}  inverted")
    for index, (scan_in, scan_out, flops, inverted) in enumerate(chains):
        print(f"{index:>5}  {scan_in:<11} {scan_out:<12} {len(flops):>6}  {'yes' if inverted else 'no'}")
        if arguments.flops:
            for flop in flops:
                print(f"         {flop}")
    print(f"{sum(len(chain[2]) for chain in chains)} scan flops in {len(chains)} chains")

    if arguments.plusargs:
        words = [f"+chain_count={len(chains)}"]
        for index, (scan_in, scan_out, flops, inverted) in enumerate(chains):
            words.append(f"+chain_length_{index}={len(flops)}")
            words.append(f"+chain_inverted_{index}={int(inverted)}")
        with open(arguments.plusargs, "w") as output:
            output.write("\n".join(words) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
