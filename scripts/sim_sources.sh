# Sourced by the simulation scripts: the design's file list, and a case
# from tests/cases that replaces one of its RTL files by a patched copy.

#   write_file_list DESIGN LIST [FILE...]
# The design's files, the macro and cell models, then the files given.
write_file_list() {
  python3 - "$@" <<'PYTHON'
import json, sys
design_path, out = sys.argv[1:3]
design = json.load(open(design_path))
models = ["sim/fakeregfile_128x64.v", "sim/fakeram_256x64.v", "sim/kit_cells.v"]
open(out, "w").write("\n".join(design["files"] + models + sys.argv[3:]) + "\n")
PYTHON
}

#   apply_case_patch NAME PATCH LIST FOLDER [ONLY]
# The patch must change one file of the list (ONLY, where given), whose
# patched copy in FOLDER then takes its place in the list. A patch of any
# other file is refused, since the run might not read it and would pass.
apply_case_patch() {
  local name=$1 case_patch=$2 list=$3 folder=$4 only=${5:-}
  local target patched
  target=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$case_patch" | sort -u)
  if [ -z "$target" ] || [ "$(printf '%s\n' "$target" | wc -l)" -ne 1 ] \
      || { [ -n "$only" ] && [ "$target" != "$only" ]; } || ! grep -qx "$target" "$list"; then
    echo "$name: $case_patch does not patch ${only:-one file of the design} alone" >&2
    return 1
  fi
  patched=$folder/$(basename "$target")
  patch -s -p1 -o - "$target" < "$case_patch" > "$patched"
  sed -i "s|^$target\$|$patched|" "$list"
  echo "$name: $target replaced by $patched"
}
