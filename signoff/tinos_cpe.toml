include = ["signoff/tinos_cpe.limits.toml", "signoff/tinos_cpe.setup.toml", "signoff/tinos_cpe.common.toml"]
design = "designs/tinos_cpe.json"

[files]
synth = "build/tinos_cpe/synth.v"
def = "build/tinos_cpe/final.def"
gds = "build/tinos_cpe/final.gds"

# FAULTS
# The project's own checks, each on the bad input of tests/cases that it
# must reject. A fault with a build line adds a case to the list that the
# check reads; one with a patch changes the RTL of the copy.
[[fault]]
name = "lane_room_no_reset"
patch = "tests/cases/xcheck/lane_room_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "lane_sends_three"
patch = "tests/cases/ingress_proof/lane_sends_three.patch"
command = "make prove"
says = "prove failed: ingress_credits"

[[fault]]
name = "read_pointer_no_wrap"
patch = "tests/cases/evq_proof/read_pointer_no_wrap.patch"
command = "make prove"
says = "prove failed: evq_pointers"

[[fault]]
name = "engine_write_as_read"
build = "cp tests/cases/mutant_proof/engine_write_as_read.patch formal/mutants/cpe_mbist_engine/"
command = "make prove-mutants"
says = "cpe_mbist_engine/engine_write_as_read not proved"
