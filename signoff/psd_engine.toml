include = "signoff/psd_engine.limits.toml"
design = "design.json"

[files]
synth = "build/psd_engine/synth/psd_engine.v"
def = "build/psd_engine/final/psd_engine.def"
gds = "build/psd_engine/final/psd_engine.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
