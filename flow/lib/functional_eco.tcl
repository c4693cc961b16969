source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. .. scripts tsv.tcl]

# NETLIST SNAPSHOT
# Every instance with its master, place and signal connections, and the
# set of signal nets.
proc netlist_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
    lassign [$inst getLocation] x y
    dict set insts [$inst getName] [list [[$inst getMaster] getName] $x $y $pins]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
  return [list $insts $nets]
}

# The change between two snapshots, one line a item: new nets, new cells
# with their connections, and pins of kept cells that move to another net.
# Pins that only one of a cell's masters has (a scan flop's SE and SI) and
# a kept cell's change of master are left out, and so are removed cells:
# the cells that the change leaves without a load are swept when it is
# applied.
proc write_netlist_patch {before after file} {
  lassign $before old_insts old_nets
  lassign $after new_insts new_nets
  set out [open $file w]
  set counts [dict create net 0 add 0 connect 0 master_kept 0 removed 0]
  dict for {name unused} $new_nets {
    if {![dict exists $old_nets $name]} {
      puts $out [join [list net $name] "\t"]
      dict incr counts net
    }
  }
  dict for {name entry} $new_insts {
    lassign $entry master x y pins
    if {![dict exists $old_insts $name]} {
      set connections {}
      dict for {pin net} $pins {
        lappend connections $pin $net
      }
      puts $out [join [list add $name $master $x $y {*}$connections] "\t"]
      dict incr counts add
      continue
    }
    lassign [dict get $old_insts $name] old_master old_x old_y old_pins
    if {$old_master ne $master} {
      dict incr counts master_kept
    }
    dict for {pin net} $pins {
      if {[dict exists $old_pins $pin] && [dict get $old_pins $pin] ne $net} {
        puts $out [join [list connect $name $pin $net] "\t"]
        dict incr counts connect
      }
    }
  }
  dict for {name entry} $old_insts {
    if {![dict exists $new_insts $name]} {
      dict incr counts removed
    }
  }
  close $out
  dict for {kind count} $counts {
    puts [format "patch %-12s %6d" $kind $count]
  }
  if {[dict get $counts add] + [dict get $counts connect] == 0} {
    error "the netlist change found nothing to patch"
  }
}

proc read_netlist_patch {file} {
  set stream [open $file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set patch [dict create net {} add {} connect {}]
  foreach line $lines {
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {$kind ni {net add connect}} {
      error "unreadable patch line: $line"
    }
    dict lappend patch $kind [lrange $fields 1 end]
  }
  return $patch
}

# PATCH
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch names a net that is not in the database: $name"
  }
  return $net
}

proc net_has_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Applies the patch and returns the names of the cells it added. A new
# cell whose output would join a net that a kept cell still drives is the
# tool's tie for a scan output that the new netlist has no chain for, and
# is left out.
proc apply_netlist_patch {block patch} {
  set db [ord::get_db]
  foreach item [dict get $patch net] {
    odb::dbNet_create $block [lindex $item 0]
  }
  foreach item [dict get $patch connect] {
    lassign $item inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "patch names a cell that is not in the database: $inst_name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $block $net_name]
  }
  set added {}
  foreach item [dict get $patch add] {
    set connections [lassign $item name master_name x y]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "patch names an unknown master $master_name"
    }
    set doubled {}
    foreach {pin net_name} $connections {
      set mterm [$master findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT" && [net_has_driver [find_net $block $net_name]]} {
        lappend doubled $net_name
      }
    }
    if {[llength $doubled]} {
      puts "left out $name ($master_name): [join $doubled ,] already driven"
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
      [$inst findITerm $pin] connect [find_net $block $net_name]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $name
  }
  return $added
}

# DEAD LOGIC
# Standard cells with signal outputs of which none has a load.
proc unloaded_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

# Removes the cells that the patch left without loads, and those that
# then lose theirs, but none of the cells that had no load before it.
proc sweep_dead_cells {block baseline} {
  set keep [dict create]
  foreach name $baseline {
    dict set keep $name 1
  }
  set removed {}
  while 1 {
    set found 0
    foreach name [unloaded_cells $block] {
      if {[dict exists $keep $name]} {
        continue
      }
      set inst [$block findInst $name]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0
            && [$net getSigType] ni {POWER GROUND}} {
          odb::dbNet_destroy $net
        }
      }
      lappend removed $name
      incr found
    }
    if {$found == 0} {
      return $removed
    }
  }
}

# SCAN
# The chains of the start database in shift order, from the chain map that
# its scan stage wrote.
proc read_chain_orders {block folder} {
  set heads [dict create]
  foreach row [read_tsv $folder/chains.tsv] {
    dict set heads [dict get $row chain] [dict get $row tck_flops]
  }
  set orders [dict create]
  foreach row [read_tsv $folder/flops.tsv] {
    set flop [dict get $row flop]
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {([\[\]])} $flop {\\\1}]]
    }
    if {$inst eq "NULL"} {
      error "chain [dict get $row chain] names a flop that is not in the database: $flop"
    }
    dict lappend orders [dict get $row chain] $inst
  }
  return [list $orders $heads]
}

# The load pin on the output net of a flop through which its chain reaches
# the scan input of the next flop, over buffers only.
proc chain_link_pin {flop next} {
  set pin [$next findITerm SI]
  while 1 {
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "the scan input of [$next getName] has no driver"
    }
    if {$driver eq $flop} {
      return $pin
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "the chain from [$flop getName] to [$next getName] passes [$driver getName], not a buffer"
    }
    set pin [$driver findITerm A]
  }
}

# Puts a new scan flop into the chain right after the flop nearest to it
# that is clocked from one of the given leaf nets and is not the chain's
# last. Returns the chain's name and the flop before it.
proc stitch_new_flop {orders_name flop leaves} {
  upvar $orders_name orders
  lassign [inst_center $flop] x y
  set best {}
  dict for {chain order} $orders {
    set last [expr {[llength $order] - 1}]
    for {set index 0} {$index < $last} {incr index} {
      set candidate [lindex $order $index]
      set clock [[$candidate findITerm CLK] getNet]
      if {$clock eq "NULL" || ![dict exists $leaves [$clock getName]]} {
        continue
      }
      lassign [inst_center $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "no chain flop on the register tree for [$flop getName]"
  }
  lassign $best distance chain index
  set order [dict get $orders $chain]
  set before [lindex $order $index]
  set after [lindex $order [expr {$index + 1}]]
  set link [chain_link_pin $before $after]
  set before_output [[$before findITerm QN] getNet]
  set output [output_net [ord::get_db_block] $flop QN]
  $link disconnect
  $link connect $output
  [$flop findITerm SI] connect $before_output
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  dict set orders $chain [linsert $order [expr {$index + 1}] $flop]
  return [list $chain [$before getName]]
}

# CLOCK
# The leaf nets of the register tree below a root net, each with the number
# of clock pins that it drives.
proc register_leaves {block root} {
  set leaves [dict create]
  foreach net [clock_leaf_nets $block $root] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    dict set leaves [$net getName] $sinks
  }
  return $leaves
}

# Connects a new register to the leaf net whose buffer stands nearest,
# among the leaves that drive fewer clock pins than the start's fullest
# leaf, so that no leaf buffer carries more than the tree was built for.
# Returns that leaf's driver.
proc hang_on_nearest_leaf {block flop leaves_name limit} {
  upvar $leaves_name leaves
  lassign [inst_center $flop] x y
  set best {}
  dict for {name sinks} $leaves {
    if {$sinks >= $limit} {
      continue
    }
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name [$driver getName]]
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree with room for [$flop getName]"
  }
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect [$block findNet [lindex $best 1]]
  dict incr leaves [lindex $best 1]
  return [lindex $best 2]
}

# PLACEMENT
# Legalizes the cells that the start lacks, with every other cell locked,
# and returns how far the farthest one moved, in um.
proc legalize_new_cells {block start_insts max_displacement} {
  set held {}
  set wanted {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    } else {
      lappend wanted [list $inst {*}[$inst getLocation]]
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set farthest 0.0
  foreach item $wanted {
    lassign $item inst x y
    lassign [$inst getLocation] new_x new_y
    set farthest [expr {max($farthest, [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
  }
  return $farthest
}

proc new_cell_boxes {block start_insts} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc overlaps_any {inst boxes} {
  set box [$inst getBBox]
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# TOUCHED NETS
# Nets that gained or lost a pin between two snapshots, new nets included.
proc touched_nets {start after} {
  lassign $start start_insts
  lassign $after after_insts
  set touched [dict create]
  dict for {name entry} $after_insts {
    set pins [lindex $entry 3]
    if {![dict exists $start_insts $name]} {
      dict for {pin net} $pins {
        dict set touched $net 1
      }
      continue
    }
    set old_pins [lindex [dict get $start_insts $name] 3]
    dict for {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        dict set touched $net 1
        if {[dict exists $old_pins $pin]} {
          dict set touched [dict get $old_pins $pin] 1
        }
      }
    }
  }
  dict for {name entry} $start_insts {
    if {![dict exists $after_insts $name]} {
      dict for {pin net} [lindex $entry 3] {
        dict set touched $net 1
      }
    }
  }
  return $touched
}

# REPAIR ROUND
# Slew, load, setup and hold are repaired where the tool may act: on the
# nets and cells that the start kept free of dont_touch, which are the
# change's own. New buffers are legalized with the start locked.
proc repair_eco_nets {block start_insts} {
  global eco_hold_margin eco_max_displacement
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $eco_hold_margin
  legalize_new_cells $block $start_insts $eco_max_displacement
}

proc route_eco_nets {} {
  global report_dir route_end_iteration build_dir
  detailed_route -output_drc $report_dir/11_eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    error "the ECO route left [detailed_route_num_drvs] markers"
  }
  extract_routed_parasitics $build_dir/11_eco.spef
}

# DONT TOUCH
proc dont_touch_objects {block} {
  set objects {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend objects inst [$inst getName]
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend objects net [$net getName]
    }
  }
  return $objects
}

proc restore_dont_touch {block objects} {
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach {kind name} $objects {
    if {$kind eq "inst"} {
      set object [$block findInst $name]
    } else {
      set object [$block findNet $name]
    }
    if {$object ne "NULL"} {
      $object setDoNotTouch 1
    }
  }
}

# SUMMARY
# Cells added, swept, resized and moved against the start, fillers apart,
# with the names of the swept cells and the new flops.
proc write_eco_summary {file start after removed new_flops} {
  global filler_cells
  lassign $start start_insts
  lassign $after after_insts
  set counts [dict create added 0 added_fillers 0 removed 0 removed_fillers 0 resized 0 moved 0]
  set added {}
  dict for {name entry} $after_insts {
    set filler [expr {[lindex $entry 0] in $filler_cells}]
    if {![dict exists $start_insts $name]} {
      dict incr counts [expr {$filler ? "added_fillers" : "added"}]
      if {!$filler} {
        lappend added "$name [lindex $entry 0]"
      }
      continue
    }
    lassign [dict get $start_insts $name] master x y
    if {$master ne [lindex $entry 0]} {
      dict incr counts resized
    }
    if {$x != [lindex $entry 1] || $y != [lindex $entry 2]} {
      dict incr counts moved
    }
  }
  dict for {name entry} $start_insts {
    if {![dict exists $after_insts $name]} {
      dict incr counts [expr {[lindex $entry 0] in $filler_cells ? "removed_fillers" : "removed"}]
    }
  }
  set out [open $file w]
  dict for {item count} $counts {
    puts $out [format "%-16s %6d" $item $count]
  }
  puts $out ""
  foreach line [lsort $added] {
    puts $out "added $line"
  }
  foreach name [lsort $removed] {
    puts $out "swept $name"
  }
  foreach name [lsort $new_flops] {
    puts $out "new_flop $name"
  }
  close $out
}
