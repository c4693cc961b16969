source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] functional_eco.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) eco.tcl]

# START DATABASE
set ::clock_tree_built 1
read_db $eco_start_db
read_constraints
set block [ord::get_db_block]
set baseline_dead [unloaded_cells $block]
set start [netlist_snapshot $block]
set start_insts [lindex $start 0]
set kept_untouched [dont_touch_objects $block]

# FILLERS
# The fillers leave the rows so that the new cells find room, and those
# that no new cell overlaps come back afterwards under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "fillers taken out: [llength $fillers]"

# PATCH
set patch [read_netlist_patch $::env(ECO_PATCH)]
set added [apply_netlist_patch $block $patch]
set removed [sweep_dead_cells $block $baseline_dead]
puts "patch: [llength $added] cells added, [llength $removed] swept"

# NEW REGISTERS
# Each new flop takes its scan twin, its place in the nearest chain of the
# register tree, and the clock of the nearest leaf buffer of that tree.
set leaves [register_leaves $block $eco_clock_root]
set leaf_limit [tcl::mathfunc::max {*}[dict values $leaves]]
puts "register tree below $eco_clock_root: [dict size $leaves] leaves of up to $leaf_limit clock pins"
lassign [read_chain_orders $block $eco_start_chains] orders heads
set new_flops {}
foreach name [lsort $added] {
  set inst [$block findInst $name]
  if {![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set flop [replace_with_scan_twin $block $inst]
  set leaf [hang_on_nearest_leaf $block $flop leaves $leaf_limit]
  lassign [stitch_new_flop orders $flop $leaves] chain before
  puts "new flop $name: clock from $leaf, chain $chain after $before"
  lappend new_flops $name
}
set chains {}
dict for {port order} $orders {
  lappend chains [dict create port $port order $order head [dict get $heads $port]]
}
write_chain_map $chains $design $build_dir/scan

# PLACEMENT
# Only the new cells move: every cell of the start stays locked while they
# are legalized into the free rows nearest the place the change gave them.
set farthest [legalize_new_cells $block $start_insts $eco_max_displacement]
puts [format "new cells legalized at most %.2f um from the change's place" $farthest]

# TOUCHED NETS
# Nets that a new, swept or rewired cell reaches, whose wires go and are
# routed again. Repairs may buffer and size on these nets and their new
# cells only, so hold and setup elsewhere stay as signed off.
set after [netlist_snapshot $block]
set touched [touched_nets $start $after]
puts "touched nets: [dict size $touched]"
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# REPAIR AND ROUTE
# The change is repaired on placement estimates and routed; a second round
# on its extracted wires follows only where those still miss.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
report_stage_timing 11_eco_placed
repair_eco_nets $block $start_insts
global_route -end_incremental -congestion_report_file $report_dir/11_eco.congestion.rpt
route_eco_nets
report_stage_timing 11_eco_routed

if {[layout_misses $eco_repair_on $eco_hold_floor]} {
  global_route -start_incremental
  repair_eco_nets $block $start_insts
  global_route -end_incremental
  route_eco_nets
  report_stage_timing 11_eco_repaired
}

# FILLERS BACK
# Every start filler that no cell now overlaps returns where it stood.
set new_boxes [new_cell_boxes $block $start_insts]
set returned 0
foreach item $fillers {
  lassign $item name master_name x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[overlaps_any $inst $new_boxes]} {
    odb::dbInst_destroy $inst
  } else {
    incr returned
  }
}
puts "fillers returned: $returned of [llength $fillers]"

# RECORD
restore_dont_touch $block $kept_untouched
save_stage 11_eco
set final [netlist_snapshot $block]
write_eco_summary $build_dir/reports/11_eco.summary.txt $start $final $removed $new_flops
set stream [open $build_dir/reports/11_eco.rewired.txt w]
puts $stream [join [lsort [dict keys [touched_nets $start $final]]] "\n"]
close $stream
