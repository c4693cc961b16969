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
source scripts/sim_sources.sh
write_file_list designs/tinos_cpe.json "$out/files.f" "$bench"

# A case from tests/cases replaces the unit's RTL file by its patched copy.
if [ -n "$case_patch" ]; then
  apply_case_patch unit_test "$case_patch" "$out/files.f" "$out" "rtl/$unit.sv"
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
