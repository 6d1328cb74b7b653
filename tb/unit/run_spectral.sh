#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_spectral"
seed="${SEED:-1}"
mkdir -p "$build"

sources=(
  "$root/rtl/mac_lane.sv"
  "$root/rtl/rsqrt_unit.sv"
  "$root/rtl/bin_sequencer.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_512x32.sv"
  "$root/tb/unit/cell_models.sv"
  "$root/tb/unit/spectral_tb.sv"
)

passed=0
failed=0
for lanes in 2 1; do
  work="$build/lanes$lanes"
  log="$work/run.log"
  rm -rf "$work"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME \
    --top-module spectral_tb -GMAC_LANES="$lanes" -Mdir "$work" -o spectral_tb "${sources[@]}" \
    > "$work.build.log" 2>&1 || { echo "build failed for MAC_LANES=$lanes, see $work.build.log"; exit 1; }
  "$work/spectral_tb" +seed="$seed" | tee "$log" || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
