#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:?usage: [BENCH_PINS=1] [BENCH_DESIGN=designs/NAME.json] tb/run.sh RUN [verilator|fourstate]}
simulator=${2:-verilator}

# A speed grade's runs take its own design description, for its clock
# period, and keep their builds and logs apart.
design=${BENCH_DESIGN:-designs/tinos_cpe.json}
if [ "$design" = designs/tinos_cpe.json ]; then
  out=build/tb
else
  out=build/tb/$(basename "$design" .json)
fi
mkdir -p "$out"

# With BENCH_PINS=1 the watch of the slice pins is bound into the bench, which
# then has a file list, a build folder and logs of its own.
if [ "${BENCH_PINS:-0}" = 1 ]; then
  variant=${simulator}_pins
  files=$out/files_pins.f
  watch=tb/slice_pins_watch.sv
else
  variant=$simulator
  files=$out/files.f
  watch=
fi

# FILES AND PLUSARGS
# The design's files, the macro and cell models, then the bench, all from
# the design description. The run's plusargs are the entry with +test=RUN.
python3 - "$run" "$out" "$files" "$design" $watch <<'EOF'
import json, sys
run, out, files, design_path = sys.argv[1:5]
design = json.load(open(design_path))
bench = design["bench"]
models = ["sim/fakeregfile_128x64.v", "sim/fakeram_256x64.v", "sim/kit_cells.v"]
with open(files, "w") as f:
    f.write("\n".join(design["files"] + models + bench["files"] + sys.argv[5:]) + "\n")
entries = [p for p in bench["plusargs"] if f"+test={run}" in p.split()]
if len(entries) != 1:
    sys.exit(f"no run named {run} in {design_path}")
period = design["clocks"][0]["period_ns"]
open(f"{out}/{run}.args", "w").write(f"{entries[0]} +period_ns={period}\n")
EOF
read -r -a plusargs < "$out/$run.args"
log=$out/$run.$variant.log

# SIMULATION
case $simulator in
  verilator)
    binary=$out/$variant/tb
    if [ ! -x "$binary" ] || [ -n "$(find $(cat "$files") -newer "$binary")" ]; then
      verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb -Mdir "$out/$variant" -o tb -f "$files" > "$out/$variant.log" 2>&1 \
        || { tail -20 "$out/$variant.log"; exit 1; }
    fi
    status=0
    "$binary" "${plusargs[@]}" > "$log" 2>&1 || status=$?
    ;;
  fourstate)
    # The command comes from tools/tools.mk and takes the file list, then plusargs.
    status=0
    ${FOUR_STATE_SIM:?FOUR_STATE_SIM is not set} "$files" "${plusargs[@]}" > "$log" 2>&1 || status=$?
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac

# VERDICT
# A failed assertion in the RTL shows only in the exit status.
grep -E '^(FIGURE|check failed|BENCH)' "$log" || true
if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
  echo "$run failed in $variant, see $log" >&2
  exit 1
fi
