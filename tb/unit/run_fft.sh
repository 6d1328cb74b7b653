#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/unit_fft
mkdir -p "$build"

verilator --binary --timing -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME \
  --top-module fft_engine_tb -Mdir "$build/obj" -o fft_engine_tb \
  tb/unit/cell_models.sv rtl/clock_gate.sv rtl/sram_512x32.sv \
  rtl/butterfly.sv rtl/fft_engine.sv tb/unit/fft_engine_tb.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/fft_engine_tb" "$@" | tee "$build/run.log"
grep -q "^fft_engine_tb: [0-9]* passed, 0 failed$" "$build/run.log"
