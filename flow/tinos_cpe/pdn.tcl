source [file join [file dirname [info script]] .. lib setup.tcl]

load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps where the top has rows, and a mesh on M8 and M9 over
# the whole block, whose M9 straps are the block's supply pins. M6 and M7
# stay free for the buses that cross the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pool_strap_width -spacing $pool_strap_spacing \
  -pitch $pool_strap_pitch -offset $pool_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch_m8 -offset [expr {$mesh_pitch_m8 / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch_m9 -offset [expr {$mesh_pitch_m9 / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks from M5 to M8 pass M6 and M7, which carry no straps. Their
# cuts are spread to keep V6 spacing, and their rows are bounded so that
# the M6 landing stays under its 640 nm width limit; with M8's full width
# the deck found 62,446 V6 spacing and 619 M6 width markers. Cuts between
# M8 and M9 are spread to keep the deck's spacing too.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice's M5 straps are its supply pins; the mesh reaches them with
# via stacks through M6 and M7.
define_pdn_grid -name slices -macro -cells cpe_slice -voltage_domains CORE

# The drop analysis draws a hardened block's current at the middle and
# the ends of each pin shape, and the slice pins are single M5 straps from
# edge to edge, so the drop along them from the nearest stack of the mesh
# dominated the top's drop. Bands of narrow M8 straps over each slice, VDD
# and VSS in turn, feed every pin close to both of its ends and to its
# middle. They are narrow enough for the short spacing of the M8 rules.
set block [ord::get_db_block]
set slice_box [[$block findInst u_slice0] getBBox]
set slice_height [expr {double([$slice_box dy]) / [$block getDbUnitsPerMicron]}]
set band_pitch [expr {$band_width + $band_spacing}]
set band_straps [list]
foreach k {0 1 2 3} net {VDD VSS VDD VSS} {
  lappend band_straps $net [expr {$band_width / 2 + $band_edge + $k * $band_pitch}]
  lappend band_straps $net [expr {$slice_height - $band_width / 2 - $band_edge - $k * $band_pitch}]
}
foreach k {-1.5 -0.5 0.5 1.5} net {VSS VDD VSS VDD} {
  lappend band_straps $net [expr {$slice_height / 2 + $k * $band_pitch}]
}

# Stripes of the slice grid take the place of the core's over the
# slices, so the mesh is drawn again there to keep its stacks onto the pins.
add_pdn_stripe -grid slices -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch_m8 -offset [expr {$mesh_pitch_m8 / 2}]
foreach {net center} $band_straps {
  add_pdn_stripe -grid slices -layer M8 -width $band_width -pitch $slice_height \
    -offset $center -number_of_straps 1 -nets $net
}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 3_pdn
