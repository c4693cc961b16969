#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  set -- formal/mutants/*/*.patch
fi
root=build/formal/mutants

source scripts/proof_common.sh
require_tools sby yosys yosys-smtbmc yices-smt2 patch

# MUTATED COPIES
# Each patch changes one RTL file, rtl/UNIT.sv, and is proved by the job
# formal/UNIT_mutant.sby on a copy of the unit renamed UNIT_mutant, which
# the job's miter holds beside the original.
outs=()
for case_patch in "$@"; do
  targets=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$case_patch" | sort -u)
  unit=$(basename "$targets" .sv)
  job=formal/${unit}_mutant.sby
  if [ "$(printf '%s\n' "$targets" | wc -l)" -ne 1 ] || [ "$targets" != "rtl/$unit.sv" ]; then
    echo "prove_mutants: $case_patch does not patch one file of rtl/" >&2
    exit 1
  fi
  if [ ! -f "$job" ]; then
    echo "prove_mutants: no job $job for $case_patch" >&2
    exit 1
  fi
  out=$root/$unit/$(basename "$case_patch" .patch)
  rm -rf "$out"
  mkdir -p "$out"
  patch -s -p1 -r - -o - "$targets" < "$case_patch" > "$out/${unit}_mutant.sv"
  sed -i -E "s/^module $unit( |\$)/module ${unit}_mutant\\1/" "$out/${unit}_mutant.sv"
  if ! grep -qE "^module ${unit}_mutant( |\$)" "$out/${unit}_mutant.sv"; then
    echo "prove_mutants: no module $unit in the copy from $case_patch" >&2
    exit 1
  fi
  sed "/^\[files\]/a ${unit}_mutant.sv $out/${unit}_mutant.sv" "$job" > "$out/job.sby"
  outs+=("$out")
done

# PROOFS
# A job runs its base case and its induction step side by side, so two
# threads are given to each job.
threads=${THREADS:-4}
running=0
for out in "${outs[@]}"; do
  if [ "$running" -ge $(( threads > 1 ? threads / 2 : 1 )) ]; then
    wait -n || true
    running=$(( running - 1 ))
  fi
  ( YOSYS_MAX_THREADS=2 sby -f -d "$out/run" "$out/job.sby" > "$out/prove.log" 2>&1 ) &
  running=$(( running + 1 ))
done
wait || true

status=0
for out in "${outs[@]}"; do
  name=$(basename "$(dirname "$out")")/$(basename "$out")
  echo "$name:"
  if ! proof_passed "$out" "  "; then
    echo "prove_mutants: $name not proved, see $out/prove.log" >&2
    status=1
  fi
done
exit $status
