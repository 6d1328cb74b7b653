include = "signoff/psd_engine_revc1.limits.toml"
design = "eco/revc1/design.json"

[files]
synth = "build/revc1/synth/psd_engine.v"
def = "build/revc1/final/psd_engine.def"
gds = "build/revc1/final/psd_engine.gds"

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
reason = "Scan flops replace the plain flops after rev C's floorplan, and the chains are stitched after its first global placement. The metal change leaves the chains as they are. The RTL leaves scan_in unread and ties scan_out low."

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "The reset pin is asynchronous and passes the two flops of u_reset_sync in functional mode."

[frozen]
start = "build/revc/final/psd_engine.def"
keep = ["base_layers", "pins", "outline"]
layers = ["li1", "via3", "met4", "via4", "met5"]
except = ["eco_*", "spare_c*_low", "u_drive_port.pair_data*", "metal_revision*", "_01580_", "_01584_",
  "_01588_", "_01589_", "_01594_", "_22767_", "_22768_", "_22769_", "_22770_", "_22771_", "_22772_",
  "_22773_", "_22774_", "_22775_", "_22776_", "_22777_", "_22778_", "_22779_", "_22780_", "_22796_",
  "_22797_", "net1064", "net2543"]
reason = "Rev C1 changes the metal masks from mcon to met3 only: every cell, fill and tap stays in place, and li1 and every layer from via3 up stay rev C's. The nets under except are those that the metal change routes again. Each of them gains mcon vias whose li1 enclosure lies inside the li1 pin of its cell, which the routing script checks, so the li1 mask does not change although the check counts the via's li1 square as a change. None of them uses via3 or above, and the splice compares every held layer of the whole DEF with rev C's."

# The rev C1 sources are a copy made from the patches in eco/, eco/revc and eco/revc1, so each RTL fault
# patches eco/revc1/rtl.patch and the copy is made again from it.
[[fault]]
patch = "tests/faults/revc1_clamp_seven_eighths.patch"
build = "make revc1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/revc1_code_zero.patch"
build = "make revc1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/revc1_clamp_at_limit.patch"
build = "make revc1-src"
fails = "bench"
