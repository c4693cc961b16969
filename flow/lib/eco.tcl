source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) eco.tcl]

set ::clock_tree_built 1
load_stage 10_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED TIMING
extract_routed_parasitics $build_dir/11_eco.spef
report_stage_timing 11_eco_before

# REPAIR ROUND
# The repair buffers and resizes in place, and the router then mends the
# touched nets alone.
if {[layout_misses $eco_repair_on $eco_hold_floor]} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $report_dir/11_eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    error "the ECO route left [detailed_route_num_drvs] markers"
  }
  extract_routed_parasitics $build_dir/11_eco.spef
}

save_stage 11_eco
report_stage_timing 11_eco
