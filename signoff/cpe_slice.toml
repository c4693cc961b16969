include = ["signoff/cpe_slice.limits.toml", "signoff/cpe_slice.common.toml"]
design = "designs/cpe_slice.json"

[files]
synth = "build/cpe_slice/synth.v"
def = "build/cpe_slice/final.def"
gds = "build/cpe_slice/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cpe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cpe_slice.mbist.sdc"]
