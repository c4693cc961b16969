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

# MESH BANDS
# Pairs of narrow M8 straps, VSS and VDD, spread evenly in the gap between
# two pairs of the mesh. They shorten the M5 run from a cell row to M8
# where the pool's own logic is densest, and cross every M9 pin on the
# way. Over the slices the slice grid's bands take their place.
if {[info exists mesh_band_count]} {
  set mesh_gap [expr {$mesh_pitch_m8 - 2 * $mesh_width - $mesh_spacing}]
  set gap_start [expr {$mesh_pitch_m8 / 2 + 1.5 * $mesh_width + $mesh_spacing}]
  set band_offsets {}
  for {set k 1} {$k <= $mesh_band_count} {incr k} {
    set center [expr {$gap_start + $k * $mesh_gap / ($mesh_band_count + 1)}]
    set offset [expr {fmod($center - ($band_width + $band_spacing) / 2, $mesh_pitch_m8)}]
    add_pdn_stripe -grid core -layer M8 -width $band_width -spacing $band_spacing \
      -pitch $mesh_pitch_m8 -offset $offset
    lappend band_offsets $offset
  }

  # The bands stay in the pool. In the test strip and the channels they
  # moved the M9 straps that join those rows to the mesh, which are supply
  # pins of the block, so blockages on the band rows there stand while the
  # grid is built.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set slice_spans {}
  foreach inst [instances_of cpe_slice] {
    lappend slice_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set edges [concat [$core xMin] {*}[lsort -integer -index 0 $slice_spans] [$core xMax]]
  set gaps {}
  foreach {west east} $edges {
    lappend gaps [list [expr {$east - $west}] $west $east]
  }
  set outside_pool [lrange [lsort -integer -index 0 $gaps] 0 end-1]    ;# the widest gap is the pool

  set m8 [[$block getTech] findLayer M8]
  set band_height [expr {round((3 * $band_width + $band_spacing) * $dbu)}]
  set band_blockages {}
  foreach gap $outside_pool {
    lassign $gap width west east
    foreach offset $band_offsets {
      set bottom [expr {[$core yMin] + round(($offset - $band_width) * $dbu)}]
      for {set y $bottom} {$y < [$core yMax]} {incr y [expr {round($mesh_pitch_m8 * $dbu)}]} {
        lappend band_blockages [odb::dbObstruction_create $block $m8 $west $y $east [expr {$y + $band_height}]]
      }
    }
  }
}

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

if {[info exists band_blockages]} {
  foreach blockage $band_blockages {
    odb::dbObstruction_destroy $blockage
  }
}

save_stage 3_pdn
