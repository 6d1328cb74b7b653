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
# The scaled words become inputs that both copies share, so the proof needs no multiplier. The run count
# does not feed the scaling, so both copies would compute the same words from the same state.
design = replace_once(text, "module drive_port (\n",
                      "module drive_port (\n  input  logic [15:0] product_saturated,\n"
                      "  input  logic [15:0] lower_result,\n")
for name in ("lower_result", "product_saturated"):
    design, count = re.subn(rf"^\s*logic\s+\[15:0\]\s+{name};\n", "", design, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: expected one declaration of {name}, found {count}")
start = design.find("  // SCALE AND SATURATE\n")
block = re.compile(r"\n  end\n").finditer(design, start)
ends = [match.end() for _, match in zip(range(2), block)]
if start < 0 or len(ends) != 2 or "product_saturated = rounded" not in design[start:ends[1]]:
    sys.exit(f"{source}: the scale and saturate block was not found")
design = design[:start] + design[ends[1]:]

# COPIES
clear = "      clamp_run <= 2'd0;\n    end else if (flush) begin\n      clamp_run <= 2'd0;\n"
kept = "      clamp_run <= 2'd0;\n"
abort = "assign clamp_abort = play_pair & pair_clamped & (clamp_run == 2'd3);"
copy = replace_once(design, "module drive_port (", "module drive_port_copy (")
no_flush_clear = replace_once(copy, clear, kept)
wrong_abort = replace_once(no_flush_clear, abort, "assign clamp_abort = play_pair & (clamp_run == 2'd0);")

for task, faulty in (("no_flush_clear", no_flush_clear), ("wrong_abort", wrong_abort)):
    (out_dir / task).mkdir(parents=True, exist_ok=True)
    (out_dir / task / "design.sv").write_text(design)
    (out_dir / task / "copy.sv").write_text(faulty)
