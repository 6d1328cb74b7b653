include = "signoff/psd_engine_revc.limits.toml"
design = "eco/revc/design.json"

[files]
synth = "build/revc/synth/psd_engine.v"
def = "build/revc/final/psd_engine.def"
gds = "build/revc/final/psd_engine.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/psd_engine/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # run-time copy with antenna gate areas

[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr*", "*u_macro/wmask*"]
reason = "The SRAM view limits these pins to 0.04 ns, which no kit cell meets at the slow corner. The constraints hold them to the 1.5 ns of the kit cells, and the flow repairs them to 0.5 ns through its run-time SRAM view, the limit that the view gives its other inputs."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan, and the chains are stitched after the first global placement. The RTL leaves scan_in unread and ties scan_out low."

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "The reset pin is asynchronous and passes the two flops of u_reset_sync in functional mode."

[frozen]
start = "build/revb/final/psd_engine.def"
keep = ["pins", "outline"]
reason = "Rev C is a drop-in for rev B: the outline and every pin shape must equal rev B's final layout."

# The rev C sources are a copy made from the patches in eco/ and eco/revc, so each RTL fault patches
# eco/revc/rtl.patch and the copy is made again from it (tests/faults/make_revc_faults.sh writes them).
[[fault]]
name = "revc_macro_gate_open"
patch = "tests/faults/revc_macro_gate_open.patch"
build = "make revc-src"
command = "make revc-gate-activity"
says = "gate_activity: FAIL"

[[fault]]
patch = "tests/faults/revc_capture_on_select.patch"
build = "make revc-src"
fails = "bench"

# The test enable fault damages the netlist that the scan shift check writes from the final layout.
[[fault]]
name = "revc_test_enable_low"
build = "make revc-scan-netlist && python3 tests/faults/revc_test_enable_low.py build/checks/revc_scan/psd_engine.v"
command = "make revc-scan-shift"
needs = ["build/revc/final/psd_engine.odb"]
says = "scan_shift: FAIL"
