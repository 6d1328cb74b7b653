import json
import re
import sys
from pathlib import Path

# UNITS
# Registers are named as they stand after flattening. A product register is loaded from a multiplier
# whose operands are the listed registers. Reset-loaded registers are those that rev C's gates load while
# rst_n is low and rev B's hold.
UNITS = {
    "fft_engine": {
        "modules": ["butterfly", "fft_engine"],
        "renamed": {},
        "hidden": [],
        "products": {
            "re_low_product": ["sample_re", "window_q[7:0]"],
            "re_high_product": ["sample_re", "window_q[15:8]"],
            "im_low_product": ["sample_im", "window_q[7:0]"],
            "im_high_product": ["sample_im", "window_q[15:8]"],
            "u_butterfly.cos_low_product": ["u_butterfly.mul_x0", "u_butterfly.cos_q[7:0]"],
            "u_butterfly.cos_high_product": ["u_butterfly.mul_x0", "u_butterfly.cos_q[15:8]"],
            "u_butterfly.sin_low_product": ["u_butterfly.mul_x1", "u_butterfly.sin_q[7:0]"],
            "u_butterfly.sin_high_product": ["u_butterfly.mul_x1", "u_butterfly.sin_q[15:8]"],
        },
        "reset_loaded": ["spare_lower", "spare_upper", "twiddle_next", "twiddle_slot0", "twiddle_slot1",
                         "u_butterfly.a_word", "u_butterfly.mul_x0", "u_butterfly.mul_x1",
                         "u_butterfly.cos_q", "u_butterfly.sin_q", "u_butterfly.keep_first"],
        "fault": ("    t1_addr <= pair_address(issue_index, span, issue_upper);\n",
                  "    t1_addr <= pair_address(issue_index, span, issue_upper) ^ 9'd1;\n"),
        "fault_output": "t1_addr",
    },
    "drive_synth": {
        "modules": ["drive_synth"],
        "renamed": {f"g_fifo_data[{index}].word": f"fifo_data[{index}]" for index in range(4)},
        "hidden": ["fifo_data"],
        "products": {f"product[{index}]": [f"operand_a[{index}]", f"operand_b[{index}]"] for index in range(4)},
        "reset_loaded": [],
        "fault": ("    tr1_addr <= tr1_addr_next;\n", "    tr1_addr <= tr1_addr_next ^ 9'd1;\n"),
        "fault_output": "tr1_addr",
    },
}


def sources(unit, revb_dir, revc_dir, out_dir):
    table = UNITS[unit]
    for side, source in (("revb", revb_dir), ("revc", revc_dir), ("fault", revc_dir)):
        (out_dir / side).mkdir(parents=True, exist_ok=True)
        for name in ["psd_pkg", "clock_gate"] + table["modules"]:
            text = (source / f"{name}.sv").read_text()
            if side == "fault" and name == unit:
                old, new = table["fault"]
                if text.count(old) != 1:
                    sys.exit(f"{name}.sv: expected one '{old.strip()}', found {text.count(old)}")
                text = text.replace(old, new)
            (out_dir / side / f"{name}.sv").write_text(text)


def only_module(path):
    modules = json.loads(Path(path).read_text())["modules"]
    if len(modules) != 1:
        sys.exit(f"{path}: expected one module, found {sorted(modules)}")
    return next(iter(modules.values()))


def ports(path):
    module = only_module(path)
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def registers(side_ports, renamed, suffix):
    found = {}
    for name, (_, width) in side_ports.items():
        if name.endswith(suffix):
            base = name[:-len(suffix)]
            found[renamed.get(base, base)] = (base, width)
    return found


# An operand is a whole register or a slice of one, as in window_q[15:8].
def operand_bits(operand, widths):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", operand)
    if match and match.group(1) in widths:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    else:
        name, high, low = operand, widths.get(operand, 1) - 1, 0
    return name, ((1 << (high + 1)) - 1) ^ ((1 << low) - 1)


def escaped(name):
    return "\\" + name + " "


# RESET VALUES
# The state models tie rst_n, so a reset value that differs between the revisions would not show in them.
def reset_values(path, renamed):
    module = only_module(path)
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            names.setdefault(tuple(net["bits"]), name)
    values = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$adff", "$adffe"):
            value = cell["parameters"]["ARST_VALUE"]
        elif cell["type"] in ("$aldff", "$aldffe"):
            value = "".join(str(bit) for bit in reversed(cell["connections"]["AD"]))
        else:
            continue
        name = names.get(tuple(cell["connections"]["Q"]))
        if name is None or renamed.get(name, name) in values:
            sys.exit(f"{path}: a register with a reset has no name of its own")
        values[renamed.get(name, name)] = value
    return values


def compare_resets(unit, revb_json, revc_json):
    revb = reset_values(revb_json, {})
    revc = reset_values(revc_json, UNITS[unit]["renamed"])
    failed = False
    for name in sorted(set(revb) | set(revc)):
        if revb.get(name) != revc.get(name):
            print(f"reset value of {name}: rev B {revb.get(name)}, rev C {revc.get(name)}")
            failed = True
    if failed:
        sys.exit(1)
    print(f"{len(revb)} reset values equal")


# PAIR MODEL
# Both revisions stand side by side with their registers cut open: each register's present value is an
# input and its next value an output. Inputs are shared. The common state method gives both the same
# present value. The invariant method marks each bit of rev B's present value as known or unknown, gives
# rev C the same value where rev B's is known and a free one elsewhere, and requires every known bit of
# rev B's next values and outputs in rev C. The checks then hold for every state of that kind.
def pair(method, variant, kind, unit, revb_json, revc_json, out):
    table = UNITS[unit]
    revb = ports(revb_json)
    revc = ports(revc_json)
    invariant = method == "invariant"
    revb_registers = registers(revb, {}, ".q_d" if invariant else ".q")
    revc_registers = registers(revc, table["renamed"], ".q")
    if set(revb_registers) != set(revc_registers):
        only_b = sorted(set(revb_registers) - set(revc_registers))
        only_c = sorted(set(revc_registers) - set(revb_registers))
        sys.exit(f"registers without a partner: rev B {only_b}, rev C {only_c}")
    widths = {name: width for name, (_, width) in revb_registers.items()}
    operands = {product: [operand_bits(operand, widths) for operand in listed]
                for product, listed in table["products"].items()}
    for name in list(operands) + [name for listed in operands.values() for name, _ in listed] + table["reset_loaded"]:
        if name not in revb_registers:
            sys.exit(f"register {name} of the unit table is not in the design")

    inputs = [(name, width) for name, (direction, width) in revc.items()
              if direction == "input" and not name.endswith(".q")]
    outputs = [(name, width) for name, (direction, width) in revc.items() if direction == "output" and "." not in name]
    state = sorted(revb_registers.items())
    index = {name: number for number, (name, _) in enumerate(state)}
    # Bits held known: the multiplier operands in the check of the products. Bits held unknown: the
    # registers that rev C loads in reset, while rst_n is low.
    forced_known = {}
    if kind == "known":
        for listed in operands.values():
            for name, mask in listed:
                forced_known[name] = forced_known.get(name, 0) | mask
    unknown = set(table["reset_loaded"]) if variant == "reset" and kind != "known" else set()

    lines = []
    names = [name for name, _ in inputs]
    for number, (name, (_, width)) in enumerate(state):
        names += [f"value{number}", f"known{number}", f"other{number}"] if invariant else [f"value{number}"]
    lines.append(f"module unit_pair (check_clock, {', '.join(names)});")
    lines.append("  input check_clock;")
    for name, width in inputs:
        lines.append(f"  input [{width - 1}:0] {name};")

    revb_pins = []
    revc_pins = []
    for name, width in inputs:
        revb_pins += [f".{name}_d({name}), .{name}_x({width}'d0)"] if invariant else [f".{name}({name})"]
        revc_pins.append(f".{name}({name})")

    checks = []
    for number, (name, (revb_name, width)) in enumerate(state):
        revc_name = revc_registers[name][0]
        lines.append(f"  input [{width - 1}:0] value{number};")
        lines.append(f"  wire [{width - 1}:0] revb_next{number};")
        lines.append(f"  wire [{width - 1}:0] revc_next{number};")
        if invariant:
            lines.append(f"  input [{width - 1}:0] known{number};")
            lines.append(f"  input [{width - 1}:0] other{number};")
            lines.append(f"  wire [{width - 1}:0] revb_next_unknown{number};")
            if name in unknown:
                known_bits = f"{width}'d0"
            elif name in forced_known:
                known_bits = f"known{number} | {width}'h{forced_known[name]:x}"
            else:
                known_bits = f"known{number}"
            lines.append(f"  wire [{width - 1}:0] revb_known{number} = {known_bits};")
            lines.append(f"  wire [{width - 1}:0] revb_unknown{number} = ~revb_known{number};")
            revc_value = f"(revb_known{number} & value{number}) | (~revb_known{number} & other{number})"
            revb_pins.append(f".{escaped(revb_name + '.q_d')}(value{number}), .{escaped(revb_name + '.q_x')}(revb_unknown{number})")
            revb_pins.append(f".{escaped(revb_name + '.d_d')}(revb_next{number}), "
                             f".{escaped(revb_name + '.d_x')}(revb_next_unknown{number})")
            revc_pins.append(f".{escaped(revc_name + '.q')}({revc_value}), .{escaped(revc_name + '.d')}(revc_next{number})")
            check = f"((revc_next{number} ^ revb_next{number}) & ~revb_next_unknown{number}) == 0"
            if name in unknown:
                checks.append((f"&revb_next_unknown{number}", f"{name} stays unknown in rev B"))
        else:
            revb_pins.append(f".{escaped(revb_name + '.q')}(value{number}), .{escaped(revb_name + '.d')}(revb_next{number})")
            revc_pins.append(f".{escaped(revc_name + '.q')}(value{number}), .{escaped(revc_name + '.d')}(revc_next{number})")
            check = f"revc_next{number} == revb_next{number}"
        if name in table["products"] and invariant:
            all_known = " && ".join(f"((revb_known{index[operand]} & {widths[operand]}'h{mask:x}) == {widths[operand]}'h{mask:x})"
                                    for operand, mask in operands[name])
            if kind == "known":
                checks.append((check, name))
            else:
                checks.append((f"({all_known}) || ({check})", name))
        elif kind != "known":
            checks.append((check, name))

    for number, (name, width) in enumerate(outputs):
        lines.append(f"  wire [{width - 1}:0] revb_out{number};")
        lines.append(f"  wire [{width - 1}:0] revc_out{number};")
        revc_pins.append(f".{name}(revc_out{number})")
        if invariant:
            lines.append(f"  wire [{width - 1}:0] revb_out_unknown{number};")
            revb_pins.append(f".{name}_d(revb_out{number}), .{name}_x(revb_out_unknown{number})")
            check = f"((revc_out{number} ^ revb_out{number}) & ~revb_out_unknown{number}) == 0"
        else:
            revb_pins.append(f".{name}(revb_out{number})")
            check = f"revc_out{number} == revb_out{number}"
        if kind != "known":
            checks.append((check, f"output {name}"))

    lines.append(f"  side_revb u_revb ({', '.join(revb_pins)});")
    lines.append(f"  side_revc u_revc ({', '.join(revc_pins)});")
    # The bounded engine needs a register, so each check's result is registered once with a clock of its
    # own and judged in the second frame. The model is otherwise free of state, so that frame covers it.
    lines.append(f"  reg [{len(checks) - 1}:0] failed = {len(checks)}'d0;")
    lines.append("  always @(posedge check_clock) begin")
    for number, (check, _) in enumerate(checks):
        lines.append(f"    failed[{number}] <= !({check});")
    lines.append("  end")
    lines.append("  always @* begin")
    for number, (_, name) in enumerate(checks):
        lines.append(f"    assert (!failed[{number}]); // {name}")
    lines.append("  end")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    command = sys.argv[1]
    if command == "sources":
        unit, revb_dir, revc_dir, out_dir = sys.argv[2:6]
        sources(unit, Path(revb_dir), Path(revc_dir), Path(out_dir))
    elif command == "resets":
        compare_resets(*sys.argv[2:5])
    elif command == "pair":
        pair(*sys.argv[2:9])
    elif command == "modules":
        print(" ".join(UNITS[sys.argv[2]]["modules"]))
    elif command == "hidden":
        print(" ".join(UNITS[sys.argv[2]]["hidden"]))
    elif command == "fault_output":
        print(UNITS[sys.argv[2]]["fault_output"])
    else:
        sys.exit(f"unknown command {command}")


if __name__ == "__main__":
    main()
