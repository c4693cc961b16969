# The slice's sign-off settings that both speed grades share: the SRAMs,
# the port budgets, the inserted scan ports, the power run and the allowed
# constant outputs.

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# PORT BUDGETS

[[timing.port]]                # every port: the top side takes 70% of the period in each mode
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# TEST

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement"

# POWER

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["desc_data[122]", "desc_data[123]"]
reason = "the slice sends zero in the descriptor's slice field, which the egress at the top fills with the slice index"
