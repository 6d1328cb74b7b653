{
  "top": "psd_engine",
  "files": [
    "build/revc1/src/rtl/psd_pkg.sv",
    "build/revc1/src/rtl/clock_mux.sv",
    "build/revc1/src/rtl/clock_gate.sv",
    "build/revc1/src/rtl/reset_sync.sv",
    "build/revc1/src/rtl/sram_512x32.sv",
    "build/revc1/src/rtl/butterfly.sv",
    "build/revc1/src/rtl/fft_engine.sv",
    "build/revc1/src/rtl/mac_lane.sv",
    "build/revc1/src/rtl/rsqrt_unit.sv",
    "build/revc1/src/rtl/bin_sequencer.sv",
    "build/revc1/src/rtl/link_receiver.sv",
    "build/revc1/src/rtl/framer.sv",
    "build/revc1/src/rtl/drive_synth.sv",
    "build/revc1/src/rtl/drive_port.sv",
    "build/revc1/src/rtl/response_link.sv",
    "build/revc1/src/rtl/loop_sequencer.sv",
    "build/revc1/src/rtl/table_access.sv",
    "build/revc1/src/rtl/revision_code.sv",
    "build/revc1/src/rtl/psd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "psd_engine_tb",
    "files": [
      "build/revc1/src/tb/psd_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=abort_phases",
      "+test=overrun",
      "+test=backpressure",
      "+test=strobe",
      "+test=burst",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=limits",
      "+test=test_mode",
      "+test=clamp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revc1/src/model/psd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/revb/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
