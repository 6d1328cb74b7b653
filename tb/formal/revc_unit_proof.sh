#!/bin/bash
set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 common|invariant REV_B_RTL_DIR REV_C_RTL_DIR OUT_DIR [UNIT..]" >&2
  exit 2
fi

method=$1
revb_dir=$(realpath "$2")
revc_dir=$(realpath "$3")
out=$(realpath -m "$4")
shift 4
units=("$@")
[ ${#units[@]} -eq 0 ] && units=(fft_engine drive_synth)
case $method in
  common | invariant) ;;
  *) echo "unknown method $method" >&2; exit 2 ;;
esac

here=$(realpath "$(dirname "$0")")
# Each check has a budget of solver conflicts in every call, which does not depend on the machine's load. A
# check that uses it up ends undecided and fails. The wall limit only stops a run that hangs.
conflicts=${PROOF_CONFLICTS:-2000000}
wall_s=${PROOF_WALL_S:-3600}

# SIDES
# One revision of a unit, read alone, with its registers cut open, rst_n held at the given level, and
# rev B's values tracked as known or unknown when asked.
prepare_side() {
  local dir=$1 side=$2 reset=$3 unknown=$4 source=$5 hidden="" files=""
  [ "$side" = revc ] && hidden=$(python3 "$here/revc_unit_proof.py" hidden "$unit")
  for module in $(python3 "$here/revc_unit_proof.py" modules "$unit"); do
    files="$files $source/$module.sv"
  done
  mkdir -p "$dir"
  SIDE_TOP=$unit SIDE_NAME=$side SIDE_RESET=$reset SIDE_UNKNOWN=$unknown SIDE_HIDDEN="$hidden" SIDE_OUT=$dir \
    SIDE_FILES="$source/psd_pkg.sv $here/revc_wrapper_gate.sv $source/clock_gate.sv$files" \
    yosys -q -l "$dir/$side.log" -c "$here/revc_unit_side.tcl" > /dev/null 2>&1
}

# CHECKS
# check name, rev B side, rev C side, variant, kind, sby task, expected verdict
run_check() {
  local name=$1 revb=$2 revc=$3 variant=$4 kind=$5 task=$6 expected=$7 dir=$out/$unit/$1 start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp "$revb/revb.il" "$revc/revc.il" "$dir/src/"
  sed "s/-C [0-9]*/-C $conflicts/" "$here/revc_unit_proof.sby" > "$dir/src/revc_unit_proof.sby"
  if ! python3 "$here/revc_unit_proof.py" pair "$method" "$variant" "$kind" "$unit" "$revb/revb.json" \
       "$revc/revc.json" "$dir/src/unit_pair.sv" > "$dir/pair.log" 2>&1; then
    echo "$unit $name: ERROR, expected $expected ($(cat "$dir/pair.log"))"
    failures=$((failures + 1))
    return
  fi
  (cd "$dir/src" && timeout "$wall_s" sby -f -d "$dir/run" revc_unit_proof.sby "$task" > "$dir/sby.log" 2>&1)
  local verdict line check
  verdict=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | cut -d'(' -f2)
  # The bounded engine also reports a pass when it stops at its conflict budget, so a pass counts only
  # where both frames were solved.
  if [ "$verdict" = PASS ] && ! grep -q 'No output asserted in 2 frames' "$dir/run/engine_0/logfile.txt"; then
    verdict=UNDECIDED
  fi
  line=$(grep -o 'failed assertion .*unit_pair\.sv:[0-9]*' "$dir/sby.log" | head -1 | grep -o '[0-9]*$')
  check=""
  [ -n "$line" ] && check=$(sed -n "${line}s/.*\/\/ //p" "$dir/src/unit_pair.sv")
  # A failure counts as expected only where it is the planted fault's own output or register.
  if [ "$verdict" = "$expected" ] && { [ "$expected" = PASS ] || [[ "$check" == *"$fault_output" ]]; }; then
    echo "$unit $name: $verdict as expected ($((SECONDS - start)) s)${check:+ at $check}"
  else
    echo "$unit $name: ${verdict:-no verdict}, expected $expected ($((SECONDS - start)) s, log: $dir/sby.log)${check:+ at $check}"
    grep -E 'failed assertion|ERROR|timeout' "$dir/sby.log" | head -5
    failures=$((failures + 1))
  fi
}

failures=0
for unit in "${units[@]}"; do
  work=$out/$unit
  rm -rf "$work"
  mkdir -p "$work"
  fault_output=$(python3 "$here/revc_unit_proof.py" fault_output "$unit") || exit 2

  # SOURCES
  # The fault copy inverts one address bit of rev C's unit, which every check must find.
  if ! python3 "$here/revc_unit_proof.py" sources "$unit" "$revb_dir" "$revc_dir" "$work/src"; then
    echo "$unit: ERROR (sources)"
    failures=$((failures + 1))
    continue
  fi

  unknown=0
  [ "$method" = invariant ] && unknown=1
  sides_ok=1
  prepare_side "$work/run_revb" revb 1 $unknown "$work/src/revb" || sides_ok=0
  prepare_side "$work/run_revc" revc 1 0 "$work/src/revc" || sides_ok=0
  prepare_side "$work/fault_revc" revc 1 0 "$work/src/fault" || sides_ok=0
  if [ "$method" = invariant ]; then
    prepare_side "$work/reset_revb" revb 0 1 "$work/src/revb" || sides_ok=0
    prepare_side "$work/reset_revc" revc 0 0 "$work/src/revc" || sides_ok=0
  fi
  if [ $sides_ok -eq 0 ]; then
    echo "$unit: ERROR (model, see the logs in $work)"
    failures=$((failures + 1))
    continue
  fi

  if [ "$method" = common ]; then
    run_check common_state "$work/run_revb" "$work/run_revc" run plain plain PASS
    run_check fault "$work/run_revb" "$work/fault_revc" run plain plain FAIL
  else
    if python3 "$here/revc_unit_proof.py" resets "$unit" "$work/run_revb/revb_registers.json" \
       "$work/run_revc/revc_registers.json" > "$work/resets.log" 2>&1; then
      echo "$unit reset values: $(tail -1 "$work/resets.log")"
    else
      echo "$unit reset values: FAIL"
      cat "$work/resets.log"
      failures=$((failures + 1))
    fi
    run_check released "$work/run_revb" "$work/run_revc" run cut cut PASS
    run_check released_products "$work/run_revb" "$work/run_revc" run known plain PASS
    run_check in_reset "$work/reset_revb" "$work/reset_revc" reset cut cut PASS
    run_check in_reset_products "$work/reset_revb" "$work/reset_revc" reset known plain PASS
    run_check fault "$work/run_revb" "$work/fault_revc" run cut cut FAIL
  fi
done

label="common state"
[ "$method" = invariant ] && label="invariant"
if [ $failures -ne 0 ]; then
  echo "unit proof, $label: FAIL, $failures checks not as expected"
  exit 1
fi
echo "unit proof, $label: PASS, ${#units[@]} units"
