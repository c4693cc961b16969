# The slice's 1 GHz grade, built from release 1.1's sources (the patched
# copy, whose design description make writes) at 1,000 ps.
include = ["signoff/cpe_slice_1g.limits.toml", "signoff/cpe_slice.common.toml"]
design = "build/eco/cpe_slice_1g.json"

[files]
synth = "build/cpe_slice_1g/synth.v"
def = "build/cpe_slice_1g/final.def"
gds = "build/cpe_slice_1g/final.gds"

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

# FAULTS
# The grade slice's floorplan check on its floorplan with ten 128-bit
# register stages added, over the utilization ceiling.
[[fault]]
name = "grade_ten_register_stages"
build = "awk -f tests/cases/floorplan/grade_ten_register_stages.awk build/cpe_slice_1g/2_floorplan.def > build/cpe_slice_1g/2_floorplan.case.def && mv build/cpe_slice_1g/2_floorplan.case.def build/cpe_slice_1g/2_floorplan.def"
command = "make check-floorplan-1g"
needs = ["build/cpe_slice_1g/2_floorplan.def", "build/cpe_slice_1g/5_scan.def"]
says = "misses: 1"
