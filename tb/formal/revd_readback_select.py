import re
import sys
from pathlib import Path

source, out_dir = Path(sys.argv[1]), Path(sys.argv[2])


def replace_once(text, pattern, new):
    found = len(re.findall(pattern, text))
    if found != 1:
        sys.exit(f"{source}: expected one match of '{pattern}', found {found}")
    return re.sub(pattern, new, text)


# THE MUTANT: the readback select bank's gate takes the inverted clock
text = source.read_text()
mutant = replace_once(text, r"\bmodule table_access\b", "module table_access_mutant")
mutant = replace_once(mutant, r"(clock_gate u_readback_select_gate \(\s*\.clk\s*)\(clk\)", r"\1(~clk)")
out_dir.mkdir(parents=True, exist_ok=True)
for task in ("mutant", "start_while_active"):
    (out_dir / task).mkdir(exist_ok=True)
    (out_dir / task / "table_access_mutant.sv").write_text(mutant)
