#!/bin/bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 REV_B_RTL_DIR REV_C_RTL_DIR OUT_DIR [UNIT[:reset]..]" >&2
  exit 2
fi

revb_dir=$(realpath "$1")
revc_dir=$(realpath "$2")
mkdir -p "$3"
out_dir=$(realpath "$3")
shift 3

project=$(realpath "$(dirname "$0")/..")
GATESYN=${GATESYN:-/usr/local/bin/gatesyn}
EQCHECK=${EQCHECK:-/usr/local/bin/eqcheck}
PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-4}
SLOW_LIB=${SLOW_LIB:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib}
SRAM_LIB=${SRAM_LIB:-$project/build/psd_engine/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib}

# Units of the top, each proved with the modules below it (rsqrt_unit in bin_sequencer, butterfly in
# fft_engine).
units=("$@")
# A unit that can't be proved stands in the pending list under PENDING_KEY-UNIT with its cause.
pending=${PENDING_FILE:-signoff/pending}
pending_key=${PENDING_KEY:-revc_unit_proof}
missed=0
if [ ${#units[@]} -eq 0 ]; then
  units=(link_receiver framer fft_engine bin_sequencer drive_synth drive_port loop_sequencer table_access
         response_link)
fi

for file in "$SLOW_LIB" "$SRAM_LIB"; do
  test -f "$file" || { echo "missing library $file" >&2; exit 2; }
done

# SOURCES
# The SRAM wrapper and the top stay out, so a unit that reaches the wrapper fails to elaborate.
sources() {
  local dir=$1
  echo "$dir/psd_pkg.sv"
  for file in "$dir"/*.sv; do
    case $(basename "$file") in
      psd_pkg.sv | sram_512x32.sv | psd_engine.sv) ;;
      *) echo "$file" ;;
    esac
  done
}
mapfile -t revb_files < <(sources "$revb_dir")
mapfile -t revc_files < <(sources "$revc_dir")

verdict_name() {
  case $1 in
    0) echo EQUIVALENT ;;
    1) echo NOT_EQUIVALENT ;;
    2) echo INCONCLUSIVE ;;
    3 | 4) echo REFUSED ;;
    *) echo ERROR ;;
  esac
}

run_job() {
  local dir=$1 template=$2 name=$3
  sed "s/UNIT/$unit/g; s/NAME/$name/g" "$template" > "$dir/$name.yaml"
  (cd "$dir" && "$EQCHECK" --config "$name.yaml" > "$name.out" 2>&1)
}

failures=0

for entry in "${units[@]}"; do
  unit=${entry%%:*}
  kind=any
  [ "$entry" != "$unit" ] && kind=${entry#*:}
  case $kind in
    any | reset) ;;
    *) echo "$unit: unknown proof kind $kind" >&2; exit 2 ;;
  esac

  start=$(date +%s.%N)
  dir=$out_dir/$unit
  rm -rf "$dir"
  mkdir -p "$dir/in"
  verdict=""

  # REFERENCES
  if ! "$GATESYN" ports --top "$unit" -o "$dir/revb_ports.json" "${revb_files[@]}" > "$dir/ports.log" 2>&1 \
     || ! "$GATESYN" ports --top "$unit" -o "$dir/revc_ports.json" "${revc_files[@]}" >> "$dir/ports.log" 2>&1; then
    verdict="ERROR (ports, see $dir/ports.log)"
  elif ! "$GATESYN" ref --top "$unit" --lib "$SLOW_LIB" --lib "$SRAM_LIB" --findings "$dir/revb_findings.txt" \
       -o "$dir/in/revb.v" "${revb_files[@]}" > "$dir/revb_ref.log" 2>&1; then
    verdict="ERROR (rev B reference, see $dir/revb_ref.log)"
  elif ! "$GATESYN" ref --top "$unit" --lib "$SLOW_LIB" --lib "$SRAM_LIB" --findings "$dir/revc_findings.txt" \
       -o "$dir/in/revc.v" "${revc_files[@]}" > "$dir/revc_ref.log" 2>&1; then
    verdict="ERROR (rev C reference, see $dir/revc_ref.log)"
  elif ! "$PYTHON" "$project/scripts/unit_proof.py" ports "$dir/revb_ports.json" "$dir/revc_ports.json" "$unit" \
       "$dir/in/revb.v" scan_en > "$dir/added_ports.txt" 2> "$dir/ports_check.log"; then
    verdict="REFUSED ($(cat "$dir/ports_check.log"))"
  fi

  # REV C NETLIST
  # Every rev B register bit is kept by name, unread ones too, because the paired proof needs a partner for each.
  if [ -z "$verdict" ]; then
    "$PYTHON" "$project/scripts/unit_proof.py" registers "$dir/in/revb.v" "$dir/registers.txt"
    if ! "$GATESYN" --top "$unit" --lib "$SLOW_LIB" --lib "$SRAM_LIB" --same-polarity --provable \
         --registers keep --registers-like "$dir/registers.txt" --period 13333 --threads "$THREADS" \
         --stages "$dir/in/stages" -o "$dir/in/netlist.v" "${revc_files[@]}" > "$dir/synthesis.log" 2>&1; then
      verdict="ERROR (synthesis, see $dir/synthesis.log)"
    fi
  fi

  # PROOFS
  # The checker refuses inputs in its own folder and paths through links, so it runs in the real folder
  # with copies of the libraries one level down.
  # Rev C's netlist is proved against rev C's RTL, then against rev B's RTL register by register with the
  # reset held off, and then sequentially from reset. The last decides, because bank gates that reset
  # holds open load registers without reset in reset, which no pairing of registers can follow.
  if [ -z "$verdict" ]; then
    cp "$SLOW_LIB" "$SRAM_LIB" "$dir/in/"
    run_job "$dir" "$project/tools/unit_proof_netlist.yaml" netlist
    netlist_status=$?
    paired_status=-
    if [ "$kind" = any ]; then
      run_job "$dir" "$project/tools/unit_proof.yaml" paired
      paired_status=$?
    fi
    run_job "$dir" "$project/tools/unit_proof_reset.yaml" reset
    status=$?
    rm -f "$dir"/in/*.lib
    if [ $netlist_status -ne 0 ]; then
      verdict="$(verdict_name $netlist_status) (rev C netlist against rev C, exit $netlist_status, see $dir/netlist.out)"
    elif [ $status -ne 0 ]; then
      verdict="$(verdict_name $status) (from reset, exit $status, see $dir/reset.out)"
    else
      verdict="EQUIVALENT (from reset)"
    fi
    [ "$paired_status" = - ] || verdict="$verdict, paired out of reset: $(verdict_name $paired_status)"
  fi

  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  printf "%-16s %s  %.0f s\n" "$unit" "$verdict" "$seconds"
  listed=0
  if [ -f "$pending" ] && grep -q "^$pending_key-$unit[[:space:]]" "$pending"; then
    listed=1
  fi
  case $verdict in
    EQUIVALENT*)
      if [ $listed -eq 1 ]; then
        echo "$unit: proved, but listed in $pending as a miss"
        failures=$((failures + 1))
      fi ;;
    *)
      if [ $listed -eq 1 ]; then
        echo "$unit: listed miss"
        missed=$((missed + 1))
      else
        failures=$((failures + 1))
      fi ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "unit proof: FAIL, $failures of ${#units[@]} units not proved and not listed"
  exit 1
fi
echo "unit proof: PASS, $(( ${#units[@]} - missed )) units EQUIVALENT, $missed listed misses"
