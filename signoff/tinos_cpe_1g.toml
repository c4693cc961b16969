# The top's 1 GHz grade, built from release 1.1's sources (the patched
# copy, whose design description make writes) at 1,000 ps, on the grade's
# slice.
include = ["signoff/tinos_cpe_1g.limits.toml", "signoff/tinos_cpe.common.toml"]
design = "build/eco/tinos_cpe_1g.json"

[files]
synth = "build/tinos_cpe_1g/synth.v"
def = "build/tinos_cpe_1g/final.def"
gds = "build/tinos_cpe_1g/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tinos_cpe_1g.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tinos_cpe_1g.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tinos_cpe_1g.mbist.sdc"]

# SLICE
# The grade's own slice, whose sign-off run the levels check reads.

[[macro]]
name = "cpe_slice"
lef = "build/cpe_slice_1g/abstract/cpe_slice.lef"
gds = "build/cpe_slice_1g/final.gds"
lib = { slow = "build/cpe_slice_1g/abstract/cpe_slice_SS.lib", typical = "build/cpe_slice_1g/abstract/cpe_slice_TT.lib", fast = "build/cpe_slice_1g/abstract/cpe_slice_FF.lib" }
report = "build/signoff/cpe_slice_1g/report.json"

# PORT BUDGETS

[[timing.port]]                # scan ports outside shift keep 30% of the cycle, which leaves the head of the tck chain room for its hold delay in shift
name = ["scan_in", "scan_out"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# DROP-IN
# The grade is a drop-in for release 1.1: the chip takes either grade
# without a change to its floorplan, so the ports, their pins and order,
# and the outline are release 1.1's.
[frozen]
start = "build/tinos_cpe_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a drop-in for release 1.1, whose outline and pins the chip floorplan and the neighbours fix"
