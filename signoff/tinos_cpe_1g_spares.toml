# Release 1.6's top: the 1 GHz grade's top with spare cells, built from the
# grade's design description and the release's sources at 1,000 ps, on
# release 1.6's slice.
include = ["signoff/tinos_cpe_1g.limits.toml", "signoff/tinos_cpe.common.toml"]
design = "build/eco/tinos_cpe_1g.json"

[files]
synth = "build/tinos_cpe_1g_spares/synth.v"
def = "build/tinos_cpe_1g_spares/final.def"
gds = "build/tinos_cpe_1g_spares/final.gds"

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
# Release 1.6's own slice, whose sign-off run the levels check reads.

[[macro]]
name = "cpe_slice"
lef = "build/cpe_slice_1g_spares/abstract/cpe_slice.lef"
gds = "build/cpe_slice_1g_spares/final.gds"
lib = { slow = "build/cpe_slice_1g_spares/abstract/cpe_slice_SS.lib", typical = "build/cpe_slice_1g_spares/abstract/cpe_slice_TT.lib", fast = "build/cpe_slice_1g_spares/abstract/cpe_slice_FF.lib" }
report = "build/signoff/cpe_slice_1g_spares/report.json"

# PORT BUDGETS

[[timing.port]]                # scan ports outside shift keep 30% of the cycle, as in the grade
name = ["scan_in", "scan_out"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# DROP-IN
# Release 1.6 is a drop-in for release 1.3, whose outline and pins are
# release 1.2's: the chip takes any of them without a change to its
# floorplan. The reference holds release 1.3's outline, rows, macros and
# pins.
[frozen]
start = "flow/drop_in/tinos_cpe.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is a drop-in for releases 1.3 to 1.5, whose outline and pins the chip floorplan and the neighbours fix"
