include = "signoff/psd_engine_revd.limits.toml"
design = "eco/revd/design.json"

[files]
synth = "build/revd/synth/psd_engine.v"
def = "build/revd/final/psd_engine.def"
gds = "build/revd/final/psd_engine.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/psd_engine/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # run-time copy with antenna gate areas

[[mode]]
name = "func"
sdc = ["constraints/revd/func.sdc"]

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
reason = "Scan flops replace the plain flops after rev D's floorplan, and the chains are stitched after its first global placement. The RTL leaves scan_in unread and ties scan_out low."

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "The reset pin is asynchronous and passes the two flops of u_reset_sync in functional mode."

[frozen]
start = "build/revc1/final/psd_engine.def"
keep = ["pins", "outline"]
layers = ["met5"]
reason = "Rev D is a drop-in for rev C1: the outline, every pin shape and the met5 supply straps that the top joins must equal rev C1's final layout."

# The rev D sources are a copy made from the patches in eco/, eco/revc, eco/revc1 and eco/revd, so each RTL
# fault patches eco/revd/rtl.patch and the copy is made again from it.
[[fault]]
patch = "tests/faults/revd_skid_drop.patch"
build = "make revd-src"
fails = "bench"

# The locked bench never changes the drive scale between a pair's fetch and its strobe, so the scale fault
# is caught by rev D's own extra bench.
[[fault]]
name = "revd_scale_early"
patch = "tests/faults/revd_scale_early.patch"
build = "make revd-src"
command = "make revd-extra-bench"
says = "extra bench: FAIL"

# The locked bench holds no case of the four port mends of rev D, so each of these faults, which undoes one
# mend, is caught by rev D's extra bench.
[[fault]]
name = "revd_escape_overtakes"
patch = "tests/faults/revd_escape_overtakes.patch"
build = "make revd-src"
command = "make revd-extra-bench"
says = "extra bench: FAIL"

[[fault]]
name = "revd_load_overtaken"
patch = "tests/faults/revd_load_overtaken.patch"
build = "make revd-src"
command = "make revd-extra-bench"
says = "extra bench: FAIL"

[[fault]]
name = "revd_scale_split"
patch = "tests/faults/revd_scale_split.patch"
build = "make revd-src"
command = "make revd-extra-bench"
says = "extra bench: FAIL"

[[fault]]
name = "revd_wait_unlimited"
patch = "tests/faults/revd_wait_unlimited.patch"
build = "make revd-src"
command = "make revd-extra-bench"
says = "extra bench: FAIL"
