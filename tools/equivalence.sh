#!/usr/bin/env bash
# usage: equivalence.sh LEVEL NETLIST BUILD_DIR
set -euo pipefail
level=$1
netlist=$2
build=$3
: "${PLATFORM_DIR:?PLATFORM_DIR must name the platform folder}"

# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
folder=$(realpath "$build")/equivalence
rm -rf "$folder"
mkdir -p "$folder/inputs"
cp -r "$build/synth/reference.v" "$build/synth/reference.v.boxes" "$build/synth/stages" "$folder/inputs/"
cp "$netlist" "$folder/inputs/netlist.v"

liberty=$(tclsh <<TCL
source flow/$level/config.tcl
source flow/lib/libraries.tcl
set files [concat [cell_liberty_files SS \$place_vts] [macro_liberty_files \$macro_masters]]
puts [join [lmap file \$files {string cat ' \$file '}] ", "]
TCL
)

# A speed grade's level keeps its design's module name.
top=$(tclsh <<TCL
source flow/$level/config.tcl
puts \$design
TCL
)

sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|${THREADS:-8}|" \
  tools/equivalence.yaml > "$folder/job.yaml"
cd "$folder"
${EQCHECK:-eqcheck} --config job.yaml
