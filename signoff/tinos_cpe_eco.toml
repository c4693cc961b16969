include = ["signoff/tinos_cpe.limits.toml", "signoff/tinos_cpe.setup.toml", "signoff/tinos_cpe.common.toml"]
name = "tinos_cpe_eco"
design = "build/eco/tinos_cpe.json"

[files]
synth = "build/tinos_cpe_eco/synth.v"
def = "build/tinos_cpe_eco/final.def"
gds = "build/tinos_cpe_eco/final.gds"

# FROZEN
# Release 1.1 is release 1.0's routed top with the ECO of eco/ applied by
# script. The new flops of PEAK_SHARED join the clock tree as sinks, so
# they alone stand apart from it.
[frozen]
start = "build/tinos_cpe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["u_pool.peak_shared*"]
reason = "the twelve flops of PEAK_SHARED are new sinks of the register tree, each on the leaf buffer nearest to it"

# ECO TARGETS

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

# FAULTS
# The patched bench on each bad input of tests/cases/eco, which make takes
# into the copy after the patches of eco/, since it sorts after them.
[[fault]]
name = "peak_write_ignored"
build = "cp tests/cases/eco/peak_write_ignored.patch eco/"
command = "make eco-bench BENCH_RUNS=config"
says = "config failed in verilator"

[[fault]]
name = "peak_write_loads_zero"
build = "cp tests/cases/eco/peak_write_loads_zero.patch eco/"
command = "make eco-bench BENCH_RUNS=config"
says = "config failed in verilator"
