# The top's sign-off settings that every release and grade shares: the
# SRAMs, the resets and the BIST handshake between the clocks, the
# inserted scan ports and the power run.

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# RESETS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset from outside, into its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are scan cells on the chains, and the tester holds rst_n high"

[[crossing]]
scheme = "reset"
from = ["tck_rst_n"]
modes = ["func", "mbist"]
reason = "test-controller reset from outside, into its synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["tck_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are scan cells on the chains, and the tester holds tck_rst_n high"

# BIST HANDSHAKE

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.u_tck_if.start_request*"]
modes = ["func", "mbist"]
reason = "BIST start request from tck, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.start_ack*"]
modes = ["func", "mbist"]
reason = "start acknowledge back to tck, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.run_done*"]
modes = ["func", "mbist"]
reason = "run done to tck, a level held until the next start or reset"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.run_pass*", "u_mbist_ctrl.run_fail*"]
modes = ["func", "mbist"]
reason = "pass and fail map are written a cycle before done rises and held, and tck loads them only on the synchronized done"

# TEST

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement"

# POWER

[power]
workload = "test=workload"
