#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/unit_test.sh UNIT [PATCH]" >&2
  exit 2
fi
unit=$1
case_patch=${2:-}
bench=tests/units/${unit}_tb.sv
if [ ! -f "$bench" ]; then
  echo "unit_test: no testbench $bench" >&2
  exit 2
fi
if [ -n "$case_patch" ] && [ ! -f "$case_patch" ]; then
  echo "unit_test: no patch $case_patch" >&2
  exit 2
fi

out=build/units/$unit${case_patch:+/$(basename "$case_patch" .patch)}
rm -rf "$out"
mkdir -p "$out"

# FILES
# The design's files and the cell models, then the unit's testbench, whose
# top module is tb. Only what tb instantiates is elaborated.
python3 - "$out/files.f" "$bench" <<'EOF'
import json, sys
design = json.load(open("designs/tinos_cpe.json"))
models = ["sim/fakeregfile_128x64.v", "sim/fakeram_256x64.v", "sim/kit_cells.v"]
open(sys.argv[1], "w").write("\n".join(design["files"] + models + [sys.argv[2]]) + "\n")
EOF

# A case from tests/cases replaces the unit's RTL file by its patched copy.
# A patch of any other file is refused, since the unit might not read it
# and would then pass.
if [ -n "$case_patch" ]; then
  target=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$case_patch" | sort -u)
  if [ "$target" != "rtl/$unit.sv" ] || ! grep -qx "$target" "$out/files.f"; then
    echo "unit_test: $case_patch does not patch rtl/$unit.sv alone" >&2
    exit 1
  fi
  patched=$out/$(basename "$target")
  patch -s -p1 -o - "$target" < "$case_patch" > "$patched"
  sed -i "s|^$target\$|$patched|" "$out/files.f"
  echo "unit_test: $target replaced by $patched"
fi

# BUILD
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$out/obj" -o tb -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "unit_test: $unit did not build, see $out/build.log" >&2; exit 1; }

# SIMULATION
# The simulator's summary would follow the verdict, so it is turned off.
log=$out/$unit.log
status=0
"$out/obj/tb" +verilator+quiet > "$log" 2>&1 || status=$?

# VERDICT
grep -E '^(mismatch|UNIT)' "$log" || true
if [ "$status" -ne 0 ] || grep -qE '^(%Error|%Fatal|UNIT FAIL)' "$log" || [ "$(tail -1 "$log")" != "UNIT PASS" ]; then
  echo "unit_test: $unit failed${case_patch:+ on $case_patch}, see $log" >&2
  exit 1
fi
