#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 1 ]; then
  echo "usage: scripts/xcheck.sh [PATCH]" >&2
  exit 2
fi
case_patch=${1:-}

# The design is the project's, or the one whose description XCHECK_DESIGN
# names (the ECO's patched copy), each with a folder of its own.
design=${XCHECK_DESIGN:-designs/tinos_cpe.json}
name=xcheck${XCHECK_DESIGN:+_$(basename "$(dirname "$design")")_$(basename "$design" .json)}
out=build/verif/$name${case_patch:+/$(basename "$case_patch" .patch)}
rm -rf "$out"
mkdir -p "$out"

# SIMULATOR
# The command takes the file list as its last argument. The make include
# names it, and make xcheck passes it on.
simulator=${FOUR_STATE_SIM:-}
if [ -z "$simulator" ]; then
  echo "xcheck: FOUR_STATE_SIM is not set; run make xcheck, whose include names the simulator" >&2
  exit 1
fi

# FILES
source scripts/sim_sources.sh
write_file_list "$design" "$out/files.f" tb/xcheck_tb.sv

# A case from tests/cases/xcheck replaces one RTL file by its patched copy.
if [ -n "$case_patch" ]; then
  apply_case_patch xcheck "$case_patch" "$out/files.f" "$out"
fi

# SIMULATION
status=0
$simulator "$out/files.f" > "$out/xcheck.log" 2>&1 || status=$?

# VERDICT
grep -E '^(unknown|check failed|XCHECK)' "$out/xcheck.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  echo "xcheck failed, see $out/xcheck.log" >&2
  exit 1
fi
