{
  "top": "psd_engine",
  "files": [
    "rtl/psd_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/mac_lane.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/bin_sequencer.sv",
    "rtl/link_receiver.sv",
    "rtl/framer.sv",
    "rtl/drive_synth.sv",
    "rtl/drive_port.sv",
    "rtl/response_link.sv",
    "rtl/loop_sequencer.sv",
    "rtl/table_access.sv",
    "rtl/psd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "psd_engine_tb",
    "files": ["tb/psd_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=tables", "+test=abort_phases", "+test=overrun",
                 "+test=backpressure", "+test=strobe", "+test=burst", "+test=reset_mid", "+test=reset_min",
                 "+test=limits", "+test=test_mode"]
  },
  "spec": "doc/specification.rst",
  "model": "model/psd_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_loop_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
