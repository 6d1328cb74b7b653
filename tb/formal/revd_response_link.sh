#!/bin/bash
set -u
revc1_file=$(realpath "$1")
revd_file=$(realpath "$2")
out=$(realpath -m "${3:-build/formal/revd_response_link}")
cd "$(dirname "$0")"
rm -rf "$out"
mkdir -p "$out/src"
python3 revd_response_link.py "$revc1_file" "$revd_file" "$out/src" || exit 1
cp revd_response_link.sby revd_response_link_top.sv revc_wrapper_gate.sv "$out/src/"

# Both units are built on one package and one gate wrapper, so rev C1's must match rev D's.
for file in psd_pkg.sv clock_gate.sv; do
  cmp -s "$(dirname "$revc1_file")/$file" "$(dirname "$revd_file")/$file" || { echo "$file differs between the two revisions"; exit 1; }
  cp "$(dirname "$revd_file")/$file" "$out/src/" || exit 1
done
status=0

# task, expected verdict, time-out in seconds
# A failure counts only where an output comparison fails.
run_task() {
  start=$SECONDS
  (cd "$out/src" && timeout "$3" sby -f -d "$out/$1" revd_response_link.sby "$1" > "$out/$1.log" 2>&1)
  verdict=$(grep -o 'DONE ([A-Z]*' "$out/$1.log" | tail -1 | cut -d'(' -f2)
  line=$(grep -o 'failed assertion .*revd_response_link_top\.sv:[0-9]*' "$out/$1.log" | head -1 | grep -o '[0-9]*$')
  step=$(grep -o 'Checking assertions in step [0-9]*' "$out/$1.log" | tail -1 | grep -o 'step [0-9]*')
  check=""
  if [ -n "$line" ]; then
    check=$(sed -n "${line}s/^ *//p" revd_response_link_top.sv)
  fi
  if [ "$verdict" = "$2" ] && { [ "$2" = PASS ] || [[ "$check" == *revd_rsp_* ]]; }; then
    echo "$1: $verdict as expected ($((SECONDS - start)) s${check:+, $step})${check:+ at $check}"
  else
    echo "$1: ${verdict:-no verdict}, expected $2 ($((SECONDS - start)) s, log: $out/$1.log)${check:+ at $check}"
    grep -E 'failed assertion|ERROR' "$out/$1.log" | head -5
    status=1
  fi
}

run_task revd PASS 300
run_task reach PASS 300
run_task skid_drop FAIL 300
run_task free_word_load PASS 300
run_task word_always_load FAIL 300
exit $status
