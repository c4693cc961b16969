#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 1 ]; then
  echo "usage: scripts/prove.sh [PATCH]" >&2
  exit 2
fi
case_patch=${1:-}
jobs=(formal/ingress_credits.sby formal/evq_pointers.sby)

source scripts/proof_common.sh
require_tools sby yosys yosys-abc

# A case from tests/cases replaces one source by its patched copy, in the
# jobs that read that source. The others are not run.
if [ -n "$case_patch" ]; then
  target=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$case_patch" | head -1)
  selected=()
  for job in "${jobs[@]}"; do
    if [ -n "$target" ] && grep -qx "$target" "$job"; then
      selected+=("$job")
    fi
  done
  if [ "${#selected[@]}" -eq 0 ]; then
    echo "prove: $case_patch does not patch a source of ${jobs[*]}" >&2
    exit 1
  fi
  jobs=("${selected[@]}")
fi

# PROOFS
failed=0
for job in "${jobs[@]}"; do
  name=$(basename "$job" .sby)
  out=build/formal/$name${case_patch:+/$(basename "$case_patch" .patch)}
  rm -rf "$out"
  mkdir -p "$out"
  run_job=$job
  if [ -n "$case_patch" ]; then
    patched=$out/$(basename "$target")
    patch -s -p1 -o - "$target" < "$case_patch" > "$patched"
    sed "s|^$target\$|$(basename "$target") $patched|" "$job" > "$out/job.sby"
    run_job=$out/job.sby
    echo "prove $name: $target replaced by $patched"
  fi

  status=0
  YOSYS_MAX_THREADS=${THREADS:-4} sby -f -d "$out/run" "$run_job" > "$out/prove.log" 2>&1 || status=$?
  echo "prove $name:"
  if ! proof_passed "$out" "  " || [ "$status" -ne 0 ]; then
    echo "prove failed: $name, see $out/prove.log" >&2
    failed=1
  fi
done
exit $failed
