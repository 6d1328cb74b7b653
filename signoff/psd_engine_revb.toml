include = "signoff/psd_engine_revb.limits.toml"
design = "eco/design.json"

[files]
synth = "build/revb/synth/psd_engine.v"
def = "build/revb/final/psd_engine.def"
gds = "build/revb/final/psd_engine.gds"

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
reason = "Scan flops replace the plain flops after the floorplan, and the chains are stitched after the first global placement. The ECO puts its two new flops into the nearest chains. The RTL leaves scan_in unread and ties scan_out low."

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "The reset pin is asynchronous and passes the two flops of u_reset_sync in functional mode."

[frozen]
start = "build/psd_engine/final/psd_engine.def"
keep = ["clock_tree", "ports", "outline", "pins"]
except = ["drv_strobe", "drv_data*", "u_drive_port.clamp_run*"]
reason = "Rev B moves the drive strobe and drive word pins into the slots that rev A keeps free in the north half of the east frontage, and the two flops of the clamp run count are new sinks on an existing clock leaf net."

# The rev B sources are a copy made from the patches in eco/, and patch refuses a path through the build
# link, so each clamp fault patches eco/rtl.patch and the copy is made again from it.
[[fault]]
patch = "tests/faults/revb_clamp_limit.patch"
build = "make revb-src"
fails = "bench"

[[fault]]
patch = "tests/faults/revb_clamp_flag.patch"
build = "make revb-src"
fails = "bench"

[[fault]]
patch = "tests/faults/revb_start_wins.patch"
build = "make revb-src"
fails = "bench"

[[fault]]
patch = "tests/faults/revb_clamp_abort_late.patch"
build = "make revb-src"
fails = "bench"
