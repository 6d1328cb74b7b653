import re
import sys
from pathlib import Path

source, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"{source}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


# CUT THE MULTIPLIER
# The scaled words become free inputs, so the proof needs no multiplier. The run count does not feed them.
design = replace_once(text, "module drive_port (\n",
                      "module drive_port (\n  input  logic [15:0] product_saturated,\n"
                      "  input  logic [15:0] lower_result,\n")
for name in ("lower_result", "product_saturated"):
    design, count = re.subn(rf"^\s*logic\s+\[15:0\]\s+{name};\n", "", design, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: expected one declaration of {name}, found {count}")
start = design.find("  // SCALE AND SATURATE\n")
ends = [match.end() for _, match in zip(range(2), re.compile(r"\n  end\n").finditer(design, start))]
if start < 0 or len(ends) != 2 or "product_saturated = rounded" not in design[start:ends[1]]:
    sys.exit(f"{source}: the scale and saturate block was not found")
design = design[:start] + design[ends[1]:]

# SHADOW COUNT
# The run count feeds clamp_abort alone, so a port without the clear differs from this one only in that
# output. A second count, written from the port's own and without the clear by flush, must give the
# same abort in every cycle.
if len(re.findall(r"\bclamp_run\b", design)) != 7:
    sys.exit(f"{source}: clamp_run is read or written in more places than the abort and its counter")
head = "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      clamp_run <= 2'd0;\n"
begin = design.find(head)
end = design.find("\n  end\n", begin) + len("\n  end\n")
counter = design[begin:end]
if begin < 0 or "end else if (flush) begin\n      clamp_run <= 2'd0;\n" not in counter:
    sys.exit(f"{source}: the run counter with its clear by flush was not found")
shadow = counter.replace("    end else if (flush) begin\n      clamp_run <= 2'd0;\n", "")
shadow = shadow.replace("clamp_run", "shadow_run")
abort = "assign clamp_abort = play_pair & pair_clamped & (clamp_run == 2'd3);"
if abort not in design:
    sys.exit(f"{source}: the clamp abort was not found")
checks = {
    "no_flush_clear": "play_pair & pair_clamped & (shadow_run == 2'd3)",
    "wrong_abort": "play_pair & (shadow_run == 2'd3)",
}
for task, shadow_abort in checks.items():
    block = ("\n`ifdef FORMAL\n  logic [1:0] shadow_run;\n\n" + shadow + "\n  always @(posedge clk) begin\n"
             f"    if (rst_n) begin\n      assert (clamp_abort == ({shadow_abort}));\n    end\n  end\n`endif\n")
    index = design.rindex("endmodule")
    (out_dir / task).mkdir(parents=True, exist_ok=True)
    (out_dir / task / "drive_port.sv").write_text(design[:index] + block + design[index:])
