#!/bin/bash
# Writes the rev C fault patches of signoff/psd_engine_revc.toml from eco/revc/rtl.patch. Each fault is one
# substitution in rev C's sources; its patch changes eco/revc/rtl.patch, from which make revc-src copies
# the sources again. Run it from the project root after rev B's copy is built (make revb-src) and whenever
# eco/revc/rtl.patch changes.
set -euo pipefail

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/good"
cp -r build/revb/src/rtl "$work/a/"
cp -r build/revb/src/rtl "$work/good/"
patch -s -p1 -d "$work/good" < eco/revc/rtl.patch

# name, file, text, replacement, description
make_fault() {
  local name=$1 file=$2 text=$3 replacement=$4 description=$5
  rm -rf "$work/b"
  cp -r "$work/good" "$work/b"
  python3 - "$work/b/rtl/$file" "$text" "$replacement" <<'PYTHON'
import sys
path, text, replacement = sys.argv[1:4]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"{path}: expected one '{text}', found {source.count(text)}")
open(path, "w").write(source.replace(text, replacement))
PYTHON
  (cd "$work" && diff -ru a b | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' > faulty.patch) || true
  {
    echo "deliberate test bug: $description"
    echo
    diff -u --label a/eco/revc/rtl.patch --label b/eco/revc/rtl.patch eco/revc/rtl.patch "$work/faulty.patch" || true
  } > "tests/faults/$name.patch"
  echo "tests/faults/$name.patch"
}

make_fault revc_macro_gate_open sram_512x32.sv \
  $'  clock_gate u_p0_macro_gate (\n    .clk        (clk),\n    .enable     (~p0_csb_q),' \
  $'  clock_gate u_p0_macro_gate (\n    .clk        (clk),\n    .enable     (1\'b1),' \
  "the port 0 macro gate of every SRAM wrapper is open in every cycle, as rev B's free clock was."

make_fault revc_capture_on_select sram_512x32.sv \
  $'  clock_gate u_p0_capture_gate (\n    .clk        (clk),\n    .enable     (p0_read_q),' \
  $'  clock_gate u_p0_capture_gate (\n    .clk        (clk),\n    .enable     (~p0_csb_q),' \
  "the port 0 capture gate of every SRAM wrapper opens on the registered chip select, at the macro's sampling edge, one edge before the read data is there."
