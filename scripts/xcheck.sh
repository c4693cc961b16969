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
python3 - "$out/files.f" "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[2]))
models = ["sim/fakeregfile_128x64.v", "sim/fakeram_256x64.v", "sim/kit_cells.v"]
open(sys.argv[1], "w").write("\n".join(design["files"] + models + ["tb/xcheck_tb.sv"]) + "\n")
EOF

# A case from tests/cases/xcheck replaces one RTL file by its patched copy.
if [ -n "$case_patch" ]; then
  target=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$case_patch" | head -1)
  if [ -z "$target" ] || ! grep -qx "$target" "$out/files.f"; then
    echo "xcheck: $case_patch does not patch a file of the design" >&2
    exit 1
  fi
  patched=$out/$(basename "$target")
  patch -s -p1 -o - "$target" < "$case_patch" > "$patched"
  sed -i "s|^$target\$|$patched|" "$out/files.f"
  echo "xcheck: $target replaced by $patched"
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
