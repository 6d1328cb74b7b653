import re
import sys

# deliberate test bug: the test enable of one clock gate in the netlist of the final layout is tied low, so
# in shift its flops are clocked only when the gate's functional enable happens to be high.
GATE = r"\u_coef_ram.u_p0_input_gate.u_gate "

path = sys.argv[1]
text = open(path).read()
start = text.find(GATE)
if start < 0:
    sys.exit(f"{path}: no instance {GATE.strip()}")
end = text.index(");", start)
ports, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{path}: {GATE.strip()} has {count} SCE connections")
open(path, "w").write(text[:start] + ports + text[end:])
print(f"{path}: test enable of {GATE.strip()} tied low")
