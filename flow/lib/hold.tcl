source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) clock.tcl]

set ::clock_tree_built 1
load_stage 8_clock
estimate_parasitics -placement
report_stage_timing 9_tree

# SETUP AND HOLD
# Hold repair may take the HB delay cells that placement bars. One of
# them stands for several buffers on the scan links of shift mode, which
# need most of the padding.
repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

save_stage 9_hold
estimate_parasitics -placement
report_stage_timing 9_hold
