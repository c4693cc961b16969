#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: [UNIT_DESIGN=designs/NAME.json] scripts/unit_test.sh UNIT [PATCH]" >&2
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
# top module is tb. Only what tb instantiates is elaborated. A test of the
# whole block names in UNIT_DESIGN the design description it runs on (the
# patched copy's, say), and then takes the description's bench files, all
# but the one with the bench's own top module, and its clock period.
source scripts/sim_sources.sh
design=${UNIT_DESIGN:-designs/tinos_cpe.json}
if [ ! -f "$design" ]; then
  echo "unit_test: no design description $design" >&2
  exit 2
fi
plusargs=()
if [ -n "${UNIT_DESIGN:-}" ]; then
  bench_list=$(python3 - "$design" <<'PYTHON'
import json, re, sys
design = json.load(open(sys.argv[1]))
top = re.compile(r"^\s*module\s+%s\b" % re.escape(design["bench"]["top"]), re.M)
print(" ".join(f for f in design["bench"]["files"] if not top.search(open(f).read())))
PYTHON
  )
  read -r -a bench_files <<< "$bench_list"
  write_file_list "$design" "$out/files.f" "${bench_files[@]}" "$bench"
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
  plusargs+=("+period_ns=$period")
else
  write_file_list "$design" "$out/files.f" "$bench"
fi

# A case from tests/cases replaces the unit's RTL file by its patched copy.
# A test of the whole block has no such file, and its case may patch any
# one file of the run's list.
if [ -n "$case_patch" ]; then
  only=rtl/$unit.sv
  if [ -n "${UNIT_DESIGN:-}" ]; then
    only=
  fi
  apply_case_patch unit_test "$case_patch" "$out/files.f" "$out" "$only"
fi

# BUILD
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$out/obj" -o tb -Itests/units -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "unit_test: $unit did not build, see $out/build.log" >&2; exit 1; }

# SIMULATION
# The simulator's summary would follow the verdict, so it is turned off.
# A run that outlasts UNIT_SECONDS is stopped and fails. UNIT_RUNS may
# split the test into runs of its own plusargs, separated by ';', four at a
# time, each with its own log and verdict, since the bench stops any run
# after a fixed number of cycles.
IFS=';' read -r -a runs <<< "${UNIT_RUNS:-}"
if [ "${#runs[@]}" -eq 0 ]; then
  runs=("")
fi
simulate() {
  local log=$1
  shift
  local status=0
  timeout "${UNIT_SECONDS:-900}" "$out/obj/tb" +verilator+quiet "${plusargs[@]}" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "unit_test: $log stopped after ${UNIT_SECONDS:-900} s" >&2
  fi
  echo "$status" > "$log.status"
}
logs=()
for index in "${!runs[@]}"; do
  log=$out/$unit.log
  if [ "${#runs[@]}" -gt 1 ]; then
    log=$out/$unit.$index.log
  fi
  logs+=("$log")
  read -r -a run_args <<< "${runs[$index]}"
  simulate "$log" "${run_args[@]}" &
  if (( (index + 1) % 4 == 0 )); then
    wait
  fi
done
wait

# VERDICT
failed=0
for log in "${logs[@]}"; do
  grep -E '^(mismatch|UNIT|SUMMARY)' "$log" || true
  if [ "$(cat "$log.status" 2>/dev/null)" != 0 ] || grep -qE '^(%Error|%Fatal|UNIT FAIL)' "$log" \
     || [ "$(tail -1 "$log")" != "UNIT PASS" ]; then
    echo "unit_test: $unit failed${case_patch:+ on $case_patch}, see $log" >&2
    failed=1
  fi
done
exit $failed
