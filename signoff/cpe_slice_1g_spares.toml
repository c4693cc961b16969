# Release 1.6's slice: the 1 GHz grade's slice with spare cells, built from
# the grade's design description and the release's sources at 1,000 ps.
include = ["signoff/cpe_slice_1g.limits.toml", "signoff/cpe_slice.common.toml"]
design = "build/eco/cpe_slice_1g.json"

[files]
synth = "build/cpe_slice_1g_spares/synth.v"
def = "build/cpe_slice_1g_spares/final.def"
gds = "build/cpe_slice_1g_spares/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cpe_slice_1g.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_slice_1g.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cpe_slice_1g.mbist.sdc"]

# DROP-IN
# The top of release 1.6 sees release 1.3's slice interface, which is
# release 1.2's. The reference holds release 1.3's outline, rows, macros and
# pins.
[frozen]
start = "flow/drop_in/cpe_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is a drop-in for releases 1.3 to 1.5, so the slice keeps the ports, pins and outline that the top's floorplan and channels were built around"

# FAULTS
# The slice's floorplan check on its placed layout with one spare
# input moved from its tie cell onto the ground rail.
[[fault]]
name = "spare_input_on_rail"
build = "awk -f tests/cases/floorplan/spare_input_on_rail.awk build/cpe_slice_1g_spares/5_scan.def > build/cpe_slice_1g_spares/5_scan.case.def && mv build/cpe_slice_1g_spares/5_scan.case.def build/cpe_slice_1g_spares/5_scan.def"
command = "make check-floorplan"
needs = ["build/cpe_slice_1g_spares/2_floorplan.def", "build/cpe_slice_1g_spares/5_scan.def", "build/cpe_slice_1g_spares/spares/inserted.tsv"]
says = "misses: 1"
