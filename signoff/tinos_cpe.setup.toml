# The 850 MHz top's settings, which releases 1.0 and 1.1 share: the
# modes, the slice's views and the scan ports' budget.

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tinos_cpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tinos_cpe.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tinos_cpe.mbist.sdc"]

# SLICE

[[macro]]
name = "cpe_slice"
lef = "build/cpe_slice/abstract/cpe_slice.lef"
gds = "build/cpe_slice/final.gds"
lib = { slow = "build/cpe_slice/abstract/cpe_slice_SS.lib", typical = "build/cpe_slice/abstract/cpe_slice_TT.lib", fast = "build/cpe_slice/abstract/cpe_slice_FF.lib" }

# PORT BUDGETS

[[timing.port]]                # scan ports outside shift keep shift's 40% of the cycle
name = ["scan_in", "scan_out"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
