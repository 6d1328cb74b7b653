import re
import sys
from pathlib import Path

revc1_file, revd_file, out_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])


def replace_once(source, text, pattern, new):
    found = len(re.findall(pattern, text))
    if found != 1:
        sys.exit(f"{source}: expected one match of '{pattern}', found {found}")
    return re.sub(pattern, new, text)


# RENAME THE TWO UNITS
revc1 = replace_once(revc1_file, revc1_file.read_text(), r"\bmodule response_link\b", "module response_link_revc1")
revd = replace_once(revd_file, revd_file.read_text(), r"\bmodule response_link\b", "module response_link_revd")

# SKID FLAG CLEARS WITH THE FIFO EMPTY
skid_drop = replace_once(revd_file, revd, r"skid_valid <= ~advance & has_word;",
                         "skid_valid <= ~advance & (fifo_count != 4'd0);")

# WORD 3 LOADS WHEREVER THE WRITE POINTER STANDS ON IT, WITH OR WITHOUT A PUSH (a surviving mutant of
# sign-off's draw), and, as the bad input for the same task, WORD 3 LOADS AT EVERY EDGE
load_pattern = r"assign fifo_word_load\[i\] = push && write_pointer == 3'\(i\);"
free_word_load = replace_once(revd_file, revd, load_pattern,
                              "assign fifo_word_load[i] = (i == 3 ? 1'b1 : push) && write_pointer == 3'(i);")
word_always_load = replace_once(revd_file, revd, load_pattern,
                                "assign fifo_word_load[i] = i == 3 ? 1'b1 : push && write_pointer == 3'(i);")

out_dir.mkdir(parents=True, exist_ok=True)
(out_dir / "response_link_revc1.sv").write_text(revc1)
for task, text in (("revd", revd), ("skid_drop", skid_drop), ("free_word_load", free_word_load),
                   ("word_always_load", word_always_load)):
    (out_dir / task).mkdir(exist_ok=True)
    (out_dir / task / "response_link_revd.sv").write_text(text)
