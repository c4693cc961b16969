source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) clock.tcl]

set ::clock_tree_built 1
load_stage 9_hold

# GLOBAL ROUTE
# A route with overflow stops here, before the detailed router spends an
# hour on it.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/10_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 10_groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/10_route.incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 10_grepair

# Detailed routing starts only with setup and hold nearly met.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < $route_start_slack || $hold_slack < $route_start_slack} {
  error [format "not routed: setup %.1f ps, hold %.1f ps on global routes, against %.1f ps" \
    $setup_slack $hold_slack $route_start_slack]
}

# ANTENNAS
repair_antennas
check_antennas -report_file $report_dir/10_route.antenna_groute.txt

# DETAILED ROUTE
# A route that stops converging ends after its last iteration with its
# markers left, and the stage fails on them.
detailed_route -output_drc $report_dir/10_route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/10_route.antenna.txt]

save_stage 10_route

set counts [open $report_dir/10_route.counts.txt w]
puts $counts "router_markers $markers"
puts $counts "antenna_violations $antennas"
close $counts
if {$markers > 0} {
  error "detailed route left $markers markers (see $report_dir/10_route.drc.rpt)"
}
