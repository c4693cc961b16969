# MACRO CLOCK PINS
# The tree builder gives SRAM clock pins a branch of their own, which on
# this kit clocked the SRAMs well ahead of the registers that feed them and
# cost many hold buffers. Their pins leave the clock while the tree is
# built and are hung on a leaf of the register tree afterwards.
proc detach_macro_clocks {block masters pins} {
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
}

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

# Nets below the given clock net, through the buffers of its tree, that
# clock registers.
proc clock_leaf_nets {block net_name} {
  set leaves {}
  set seen [dict create]
  set waiting [list [$block findNet $net_name]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        lappend leaves $net
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each SRAM gets a clock buffer of its own beside the register leaf buffer
# that stands nearest to its clock pins, fed from the net the given number
# of buffers above that leaf buffer, so that its clock arrives with the
# leaf's registers despite its heavier load. Hung on the leaf net itself,
# the SRAM pins slowed the leaf's edges past the slew limit, and a buffer
# beside the SRAM, at the end of a long input wire, clocked it 70 ps after
# the registers.
proc attach_macro_clocks {block detached buffer_master feed_levels} {
  set pins_of [dict create]
  foreach item $detached {
    lassign $item inst_name pin net_name
    dict lappend pins_of $inst_name $pin
    dict set root_of $inst_name $net_name
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set report {}
  set index 0
  dict for {inst_name pins} $pins_of {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf NULL
    set best 0
    foreach net [clock_leaf_nets $block [dict get $root_of $inst_name]] {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$leaf eq "NULL" || $distance < $best} {
        set leaf $driver
        set best $distance
      }
    }
    if {$leaf eq "NULL"} {
      error "no register leaf below [dict get $root_of $inst_name] for $inst_name"
    }
    set feed [[$leaf findITerm A] getNet]
    for {set level 0} {$level < $feed_levels} {incr level} {
      set parent [net_driver $feed]
      if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
        break
      }
      set feed [[$parent findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend report [list $inst_name [join $pins ,] [$leaf getName] [microns $best]]
    incr index
  }
  return $report
}

# TREE REPORT
# Skew and insertion delay at the register clock pins, scene by scene.
proc report_clock_tree {stage} {
  global report_dir
  set out [open $report_dir/$stage.clock.txt w]
  foreach scene [get_scenes] {
    puts $out "scene [get_name $scene]"
    with_output_to_variable skew {report_clock_skew -scenes $scene -digits 1}
    with_output_to_variable latency {report_clock_latency -scenes $scene -digits 1}
    puts $out $skew
    puts $out $latency
  }
  close $out
  report_cts -out_file $report_dir/$stage.cts.txt
}
