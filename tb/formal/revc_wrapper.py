import re
import sys
from pathlib import Path

revb_file, revc_file, out_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])


def replace_once(source, text, pattern, new):
    found = len(re.findall(pattern, text))
    if found != 1:
        sys.exit(f"{source}: expected one match of '{pattern}', found {found}")
    return re.sub(pattern, new, text)


# RENAME THE TWO WRAPPERS
revb = replace_once(revb_file, revb_file.read_text(), r"\bmodule sram_512x32\b", "module sram_512x32_revb")
revc = replace_once(revc_file, revc_file.read_text(), r"\bmodule sram_512x32\b", "module sram_512x32_revc")

# CAPTURE GATE ON THE CHIP SELECT
capture_on_select = replace_once(revc_file, revc, r"\.enable(\s*)\(p0_read_q\)", r".enable\1(~p0_csb_q)")

out_dir.mkdir(parents=True, exist_ok=True)
(out_dir / "sram_512x32_revb.sv").write_text(revb)
for task, text in (("revc", revc), ("capture_on_select", capture_on_select)):
    (out_dir / task).mkdir(exist_ok=True)
    (out_dir / task / "sram_512x32_revc.sv").write_text(text)
