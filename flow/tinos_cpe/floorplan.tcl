source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

load_netlist $build_dir/synth/$design.v $design
set block [ord::get_db_block]

# OUTLINE
# West to east: the test strip, two slices with a channel between them,
# the pool region, and two mirrored slices. The core height is the
# slice's. The pool region is as wide as the top's own cells need to fill
# the placeable area at the starting utilization, where that area is all
# the core outside the slices and the halos of the slices and macros; the
# strip and the channels count as placeable too. A speed grade keeps the
# released outline, whose pool width its settings give (fixed_pool_width).
set slices [instances_of cpe_slice]
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set core_height $slice_height

set cell_area 0.0
set macro_area 0.0
set halo_area [expr {[llength $slices] * 2 * $macro_halo * $core_height}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master getName] eq "cpe_slice"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set top_width [expr {($cell_area / $utilization + $halo_area) / $core_height}]
if {[info exists fixed_pool_width]} {
  set pool_width $fixed_pool_width
} else {
  set pool_width [expr {ceil(($top_width - $test_strip - 2 * $slice_channel) / $macro_grid_x) * $macro_grid_x}]
}
set core_width [expr {$test_strip + 4 * $slice_width + 2 * $slice_channel + $pool_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set outline [open $report_dir/floorplan.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "pool_width_um %.3f" $pool_width]
puts $outline [format "core_um %.3f x %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f x %.3f" $die_width $die_height]
puts $outline [format "aspect %.2f" [expr {$die_width / $die_height}]]
close $outline

# SLICES
set x [expr {$core_margin + $test_strip}]
set slice_x [dict create]
dict set slice_x u_slice0 $x
dict set slice_x u_slice1 [expr {$x + $slice_width + $slice_channel}]
set pool_x [expr {$x + 2 * $slice_width + $slice_channel}]
dict set slice_x u_slice2 [expr {$pool_x + $pool_width}]
dict set slice_x u_slice3 [expr {$pool_x + $pool_width + $slice_width + $slice_channel}]
foreach {name orientation} $slice_orientations {
  place_macro -macro_name $name -location [list [dict get $slice_x $name] $core_margin] \
    -orientation $orientation -exact
}

# POOL MACROS
# Two facing columns on each side of the arbiter: the ledger next to it,
# read in the allocation decision, and the free list stacked two high
# outside it. West columns are mirrored so that every pin faces the
# middle of the pool. The register file's pins are on its west edge, 48 nm
# from the ends of its M4 supply bars. An east column stands 16 nm east of
# the M5 track grid, so that a track passes just outside its pins, as it
# does for the mirrored columns: with a track over the middle of each pin,
# the router's vias reached the bars and left 282 markers there.
set freelist {}
set ledger {}
foreach inst [instances_of fakeregfile_128x64] {
  if {[string match *u_ledger* [$inst getName]]} {
    lappend ledger $inst
  } else {
    lappend freelist $inst
  }
}
set macro_width [microns [[[lindex $freelist 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $freelist 0] getMaster] getHeight]]
set center_x [expr {$pool_x + $pool_width / 2}]
set center_y [expr {$die_height / 2}]

set ledger_west_x [snap [expr {$center_x - $pool_arbiter_gap / 2 - $macro_width}] $macro_grid_x]
set ledger_east_x [expr {[snap_up [expr {$ledger_west_x + $macro_width + $pool_arbiter_gap}] $macro_grid_x] + $west_pin_offset}]
set freelist_west_x [snap [expr {$ledger_west_x - $pool_column_gap - $macro_width}] $macro_grid_x]
set freelist_east_x [expr {[snap_up [expr {$ledger_east_x + $macro_width + $pool_column_gap}] $macro_grid_x] + $west_pin_offset}]

set ledger_y [snap [expr {$center_y - $macro_height / 2}] $macro_grid_y]
set lower_y [snap [expr {$center_y - $macro_height - $macro_grid_y / 2}] $macro_grid_y]
set upper_y [expr {$lower_y + ceil($macro_height / $macro_grid_y + 0.5) * $macro_grid_y}]

place_macro -macro_name [[lindex $ledger 0] getName] -location [list $ledger_west_x $ledger_y] -orientation MY -exact
place_macro -macro_name [[lindex $ledger 1] getName] -location [list $ledger_east_x $ledger_y] -orientation R0 -exact
place_macro -macro_name [[lindex $freelist 0] getName] -location [list $freelist_west_x $upper_y] -orientation MY -exact
place_macro -macro_name [[lindex $freelist 1] getName] -location [list $freelist_west_x $lower_y] -orientation MY -exact
place_macro -macro_name [[lindex $freelist 2] getName] -location [list $freelist_east_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $freelist 3] getName] -location [list $freelist_east_x $lower_y] -orientation R0 -exact

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
# Streams and the core reset on the north and south edges over the pool,
# the clock on the north edge above the middle of the pool, and the test
# and BIST pins on the west end.
set pool_span [format "%.2f-%.2f" $pool_x [expr {$pool_x + $pool_width}]]
set clock_span [format "%.2f-%.2f" [expr {$center_x - $clock_pin_width / 2}] [expr {$center_x + $clock_pin_width / 2}]]
# A speed grade takes the pins of the released layout (fixed_pins_lef), so
# that the chip can take either grade.
if {[info exists fixed_pins_lef]} {
  place_pins_from_lef $fixed_pins_lef
} else {
  set_io_pin_constraint -pin_names [port_names clk] -region top:$clock_span
  set_io_pin_constraint -pin_names [port_names {evt_* rst_n}] -region top:$pool_span
  set_io_pin_constraint -pin_names [port_names desc_*] -region bottom:$pool_span
  set_io_pin_constraint -pin_names [port_names {scan_* bist_* tck tck_rst_n}] -region left:*
  place_pins -hor_layers $west_layer -ver_layers $north_south_layer
}

# SCAN FLOPS
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

save_stage 2_floorplan
