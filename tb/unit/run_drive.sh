#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_drive
ram_wrapper=${RAM_WRAPPER:-$root/rtl/sram_512x32.sv}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
failures=0

report() {
  echo "$1"
  case $1 in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

# LINT
# Warnings in files of other units are left to their owners.
cat > "$build/lint.vlt" <<EOF
\`verilator_config
lint_off -file "$root/rtl/psd_pkg.sv"
lint_off -file "$root/tb/unit/cell_models.sv"
EOF

for unit in framer drive_synth drive_port; do
  if verilator --lint-only -Wall --top-module $unit "$build/lint.vlt" \
      "$root/rtl/psd_pkg.sv" "$root/tb/unit/cell_models.sv" "$root/rtl/clock_gate.sv" \
      "$root/rtl/$unit.sv" > "$build/lint_$unit.log" 2>&1; then
    report "PASS lint $unit"
  else
    report "FAIL lint $unit (see $build/lint_$unit.log)"
  fi
done

# BUILD
declare -A sources=(
  [framer]="$root/rtl/clock_gate.sv $root/rtl/framer.sv"
  [drive_synth]="$root/rtl/psd_pkg.sv $root/rtl/clock_gate.sv $root/rtl/drive_synth.sv"
  [drive_port]="$root/rtl/drive_port.sv"
)
declare -A breaks=(
  [framer]="guard frame"
  [drive_synth]="synth overlap tail order"
  [drive_port]="latency playzero scale"
)

for unit in framer drive_synth drive_port; do
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module ${unit}_tb -Mdir "$build/${unit}_obj" \
      "$root/tb/unit/cell_models.sv" "$ram_wrapper" ${sources[$unit]} "$root/tb/unit/${unit}_tb.sv" \
      > "$build/build_$unit.log" 2>&1; then
    report "FAIL build ${unit}_tb (see $build/build_$unit.log)"
    continue
  fi

  # RUNS
  # The last line before the simulator's own report decides.
  for seed in $seeds; do
    log=$build/${unit}_seed$seed.log
    timeout 120 "$build/${unit}_obj/V${unit}_tb" +seed=$seed > "$log" 2>&1
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      report "PASS ${unit}_tb seed $seed"
    else
      report "FAIL ${unit}_tb seed $seed: $verdict"
    fi
    grep -E '^FIGURE|cycles from start' "$log" | sed 's/^/    /'
  done

  # NEGATIVE RUNS
  for fault in ${breaks[$unit]}; do
    log=$build/${unit}_break_$fault.log
    timeout 120 "$build/${unit}_obj/V${unit}_tb" +seed=1 +break=$fault > "$log" 2>&1
    if grep -q "BENCH FAIL" "$log" && ! grep -q "BENCH PASS" "$log"; then
      report "PASS ${unit}_tb fails on reference fault '$fault': $(grep -m 1 'BENCH FAIL' "$log")"
    else
      report "FAIL ${unit}_tb did not fail on reference fault '$fault'"
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all drive unit checks passed"
