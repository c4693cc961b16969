source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

load_netlist $build_dir/synth/$design.v $design
set block [ord::get_db_block]

# OUTLINE
# The core height is fixed, and the width gives the starting utilization
# over the synthesized cells and the macros, rounded up to whole sites and
# M5 tracks so that the slice can be placed on the top's grid. Each flop
# counts at the area of the scan flop that replaces it below. A speed
# grade keeps the released outline, whose core width its settings give
# (fixed_core_width), and the utilization below is then its own.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin [$inst getMaster]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {$core_rows * $row_height}]
if {[info exists fixed_core_width]} {
  set core_sites [expr {round($fixed_core_width / $site_width)}]
} else {
  set core_sites [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_height / $macro_grid_x)) * round($macro_grid_x / $site_width)}]
}
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set outline [open $report_dir/floorplan.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f x %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f x %.3f" $die_width $die_height]
puts $outline [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# MACROS
# Two columns in the middle of the core, pins facing the update pipeline
# between them: the context register files stacked in the west column,
# mirrored so their pins face east, and the step table in the east column.
set regfiles [instances_of fakeregfile_128x64]
set ram [lindex [instances_of fakeram_256x64] 0]
set regfile_width [microns [[[lindex $regfiles 0] getMaster] getWidth]]
set regfile_height [microns [[[lindex $regfiles 0] getMaster] getHeight]]
set ram_width [microns [[$ram getMaster] getWidth]]
set ram_height [microns [[$ram getMaster] getHeight]]

set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
set west_x [snap [expr {$center_x - ($regfile_width + $pipeline_channel + $ram_width) / 2}] $macro_grid_x]
set east_x [snap [expr {$west_x + $regfile_width + $pipeline_channel}] $macro_grid_x]

set stack_height [expr {2 * $regfile_height + $macro_grid_y}]
set lower_y [snap [expr {$center_y - $stack_height / 2}] $macro_grid_y]
set upper_y [expr {$lower_y + ceil($regfile_height / $macro_grid_y + 0.5) * $macro_grid_y}]
set ram_y [snap [expr {$center_y - $ram_height / 2}] $macro_grid_y]

place_macro -macro_name [[lindex $regfiles 0] getName] -location [list $west_x $upper_y] -orientation MY -exact
place_macro -macro_name [[lindex $regfiles 1] getName] -location [list $west_x $lower_y] -orientation MY -exact
place_macro -macro_name [$ram getName] -location [list $east_x $ram_y] -orientation R0 -exact

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
# Every port is on the east edge, which faces the pool in all four
# placements. A later release of the same slice takes the pins of the
# released layout (fixed_pins_lef), so that the top sees the same slice.
proc east_span {low high} {
  global die_height
  return right:[format %.2f [expr {$low * $die_height}]]-[format %.2f [expr {$high * $die_height}]]
}
if {[info exists fixed_pins_lef]} {
  place_pins_from_lef $fixed_pins_lef
} else {
  set assigned {}
  foreach {pattern low high} $pin_groups {
    set names [port_names $pattern]
    set_io_pin_constraint -pin_names $names -region [east_span $low $high]
    lappend assigned {*}$names
  }
  set names [lmap name [port_names *] {if {$name in $assigned} continue; set name}]
  set_io_pin_constraint -pin_names $names -region [east_span {*}$other_pins]
  place_pins -hor_layers $pin_layer -ver_layers $supply_layer
}

# SCAN FLOPS
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

save_stage 2_floorplan
