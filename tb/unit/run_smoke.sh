#!/bin/sh
set -eu

cd "$(dirname "$0")/../.."
out=build/unit_smoke
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module smoke_tb -j 4 -O2 \
  -Mdir "$out/obj" \
  tb/unit/cell_models.sv $files tb/unit/smoke_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vsmoke_tb" | tee "$out/run.log"
grep -q '^SMOKE PASS' "$out/run.log"
