{
  "top": "psd_engine",
  "files": [
    "build/revd/src/rtl/psd_pkg.sv",
    "build/revd/src/rtl/clock_mux.sv",
    "build/revd/src/rtl/clock_gate.sv",
    "build/revd/src/rtl/reset_sync.sv",
    "build/revd/src/rtl/sram_512x32.sv",
    "build/revd/src/rtl/butterfly.sv",
    "build/revd/src/rtl/fft_engine.sv",
    "build/revd/src/rtl/mac_lane.sv",
    "build/revd/src/rtl/rsqrt_unit.sv",
    "build/revd/src/rtl/bin_sequencer.sv",
    "build/revd/src/rtl/link_receiver.sv",
    "build/revd/src/rtl/framer.sv",
    "build/revd/src/rtl/drive_synth.sv",
    "build/revd/src/rtl/drive_port.sv",
    "build/revd/src/rtl/response_link.sv",
    "build/revd/src/rtl/loop_sequencer.sv",
    "build/revd/src/rtl/table_access.sv",
    "build/revd/src/rtl/revision_code.sv",
    "build/revd/src/rtl/psd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/revd/src/tb/psd_engine_tb.sv"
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
  "model": "build/revd/src/model/psd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/revd/config.mk",
    "sdc": [
      "constraints/revd/flow.sdc"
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
