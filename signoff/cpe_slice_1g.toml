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
