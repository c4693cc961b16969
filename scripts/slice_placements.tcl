# The four placements of cpe_slice in the routed top, each against the one
# constraint set of the slice: for each copy, the edge its pins face and
# whether their order from north to south is the slice's own, and for each
# pin group and mode the largest delay outside a pin in the flat timing run
# against the group's budget.
#
# Run by the layout tool, as make handoff runs it, with
#   TOP_DB      the top's final database
#   SLICE_PINS  the slice's pin table (scripts/slice_pins.tcl)
#   FLAT_PORTS  the port tables of the flat run (scripts/flat_timing.tcl),
#               one a corner
#   PLACEMENTS_OUT  the table to write
# Exit 1 when a group of a copy takes more than its budget in any mode and
# corner, falls below its hold budget, or a copy's pins do not face the
# pool in the slice's order; 2 when an input cannot be read.

proc cannot_run {message} {
  puts "slice placements cannot run: $message"
  exit 2
}

source [file join [file dirname [info script]] tsv.tcl]

proc read_table {path} {
  if {[catch {read_tsv $path} rows]} {
    cannot_run "cannot read $path"
  }
  return $rows
}

set out_path $::env(PLACEMENTS_OUT)
set slice_pins [read_table $::env(SLICE_PINS)]
set pin_rows [dict create]
foreach row $slice_pins {
  dict set pin_rows [dict get $row pin] $row
}
set slice_order [lmap row [lsort -integer -command {apply {{a b} {expr {[dict get $a rank] - [dict get $b rank]}}}} $slice_pins] {dict get $row pin}]

# PLACEMENTS
# Each copy's pins in the top's coordinates. A pin faces east when it lies
# on the east side of its copy, west on the west side; it faces the pool
# when the pool's macros lie on that side of the copy.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pool_x {}
foreach inst [$block getInsts] {
  if {[string match u_pool.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend pool_x [$box xMin] [$box xMax]
  }
}
if {[llength $pool_x] == 0} {
  cannot_run "no macro of the pool in the top"
}
set pool_west [tcl::mathfunc::min {*}$pool_x]
set pool_east [tcl::mathfunc::max {*}$pool_x]

set placements {}
set problems {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "cpe_slice"} {
    continue
  }
  set copy [$inst getName]
  set box [$inst getBBox]
  set sides {}
  set places {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] == [$box xMax]} {
      dict incr sides east
    } elseif {[$pin_box xMin] == [$box xMin]} {
      dict incr sides west
    } else {
      dict incr sides other
    }
    lappend places [list $pin [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]
  }
  if {[dict size $sides] != 1 || [lindex $sides 0] eq "other"} {
    lappend problems "$copy: its pins lie on [join [dict keys $sides] { and }] sides"
  }
  set facing [lindex $sides 0]
  set toward_pool [expr {($facing eq "east" && $pool_west >= [$box xMax]) || ($facing eq "west" && $pool_east <= [$box xMin])}]
  if {!$toward_pool} {
    lappend problems "$copy: its pins face $facing, away from the pool"
  }
  set order [lmap place [lsort -real -decreasing -index 1 $places] {lindex $place 0}]
  set same [expr {$order eq $slice_order}]
  if {!$same} {
    lappend problems "$copy: its pins run from north to south in another order than the slice's"
  }
  set xs [lsort -unique -real [lmap place $places {lindex $place 2}]]
  dict set placements $copy [dict create orient [$inst getOrient] facing $facing \
    pool [expr {$toward_pool ? "yes" : "no"}] order [expr {$same ? "slice's" : "other"}] \
    pin_x [format %.3f [expr {[lindex $xs 0] / double($dbu)}]] \
    x_span "[format %.3f [expr {[$box xMin] / double($dbu)}]] to [format %.3f [expr {[$box xMax] / double($dbu)}]]"]
}
if {[dict size $placements] != 4} {
  cannot_run "the top holds [dict size $placements] copies of cpe_slice, not 4"
}

# TIMING
# For each copy, group and mode, over every corner of the flat run: the
# largest setup delay outside a pin against the group's budget for the
# top, the least hold delay against its least, and the worst flat slack
# of the group's paths.
set worst [dict create]
set corners {}
set modes {}
foreach path $::env(FLAT_PORTS) {
  foreach row [read_table $path] {
    set copy [dict get $row copy]
    set port [dict get $row port]
    set mode [dict get $row mode]
    set corner [dict get $row corner]
    if {![dict exists $pin_rows $port]} {
      cannot_run "$path names $copy/$port, which the slice does not have"
    }
    if {$corner ni $corners} {
      lappend corners $corner
    }
    if {$mode ni $modes} {
      lappend modes $mode
    }
    set pin [dict get $pin_rows $port]
    set group [dict get $pin group]
    set key [list $copy $mode $group]
    if {![dict exists $worst $key]} {
      dict set worst $key [dict create ports {} timed {} setup {} hold {} setup_slack {} hold_slack {} budget {} hold_budget {}]
    }
    set entry [dict get $worst $key]
    dict set entry ports $port 1
    set figure [dict get $row delay_ps]
    if {$figure ne "-"} {
      set budget [dict get $pin ${mode}_top_ps]
      set least [dict get $pin ${mode}_top_min_ps]
      if {![string is double -strict $budget] || ![string is double -strict $least]} {
        cannot_run "$copy/$port is timed in $mode, but the slice's constraints hold it $budget"
      }
      dict set entry timed $port 1
      set slack [dict get $row slack_ps]
      set path_text "[dict get $row startpoint] -> [dict get $row endpoint]"
      if {[dict get $row check] eq "setup"} {
        if {[dict get $entry budget] eq "" || $budget < [dict get $entry budget]} {
          dict set entry budget $budget
        }
        if {[dict get $entry setup] eq "" || $figure > [lindex [dict get $entry setup] 0]} {
          dict set entry setup [list $figure $port $corner $slack $path_text]
        }
        if {[dict get $entry setup_slack] eq "" || $slack < [dict get $entry setup_slack]} {
          dict set entry setup_slack $slack
        }
      } else {
        if {[dict get $entry hold_budget] eq "" || $least > [dict get $entry hold_budget]} {
          dict set entry hold_budget $least
        }
        if {[dict get $entry hold] eq "" || $figure < [lindex [dict get $entry hold] 0]} {
          dict set entry hold [list $figure $port $corner]
        }
        if {[dict get $entry hold_slack] eq "" || $slack < [dict get $entry hold_slack]} {
          dict set entry hold_slack $slack
        }
      }
    }
    dict set worst $key $entry
  }
}

# TABLE
set header {copy orient pins_face faces_pool pin_order pins_x_um mode group pins timed
  budget_top_ps worst_top_ps margin_ps worst_port worst_corner worst_path
  hold_budget_ps worst_hold_ps hold_port hold_corner setup_slack_ps hold_slack_ps verdict}
set rows {}
set misses 0
# Groups in the order of their northmost pins.
set group_order {}
foreach pin $slice_order {
  set group [dict get $pin_rows $pin group]
  if {$group ni $group_order} {
    lappend group_order $group
  }
}
foreach copy [dict keys $placements] {
  set place [dict get $placements $copy]
  foreach mode $modes {
    foreach group $group_order {
      set key [list $copy $mode $group]
      if {![dict exists $worst $key]} {
        cannot_run "the flat run has no port of group $group of $copy in $mode"
      }
      set entry [dict get $worst $key]
      set row [list $copy [dict get $place orient] [dict get $place facing] [dict get $place pool] \
        [dict get $place order] [dict get $place pin_x] $mode $group [dict size [dict get $entry ports]] \
        [dict size [dict get $entry timed]]]
      if {[dict size [dict get $entry timed]] == 0} {
        lappend row - - - - - - - - - - - - "untimed"
        lappend rows $row
        continue
      }
      lassign [dict get $entry setup] figure port corner slack path_text
      lassign [dict get $entry hold] hold hold_port hold_corner
      set budget [dict get $entry budget]
      set hold_budget [dict get $entry hold_budget]
      set verdict meets
      if {$figure > $budget} {
        set verdict "OVER BUDGET"
      } elseif {$hold < $hold_budget} {
        set verdict "UNDER HOLD BUDGET"
      }
      if {$verdict ne "meets"} {
        incr misses
      }
      lappend row $budget $figure [format %.1f [expr {$budget - $figure}]] $port $corner $path_text \
        $hold_budget $hold $hold_port $hold_corner [dict get $entry setup_slack] [dict get $entry hold_slack] $verdict
      lappend rows $row
    }
  }
}
set stream [open $out_path w]
puts $stream [join $header "\t"]
foreach row $rows {
  puts $stream [join $row "\t"]
}
close $stream

# SUMMARY
foreach copy [dict keys $placements] {
  set place [dict get $placements $copy]
  set line "$copy [dict get $place orient]: pins face [dict get $place facing]"
  append line " (x [dict get $place pin_x] um), toward the pool: [dict get $place pool], order: [dict get $place order]"
  foreach mode $modes {
    set tightest ""
    foreach row $rows {
      if {[lindex $row 0] eq $copy && [lindex $row 6] eq $mode && [lindex $row 12] ne "-"} {
        if {$tightest eq "" || [lindex $row 12] < [lindex $tightest 12]} {
          set tightest $row
        }
      }
    }
    append line "; $mode worst [lindex $tightest 11] of [lindex $tightest 10] ps ([lindex $tightest 7], [lindex $tightest 13])"
  }
  puts $line
}
foreach problem $problems {
  puts "MISS $problem"
}
if {$misses || [llength $problems]} {
  puts "SLICE PLACEMENTS FAIL at [join $corners {, }]: $misses rows of groups out of their budget, [llength $problems] faults of placement, see $out_path"
  exit 1
}
puts "SLICE PLACEMENTS PASS: every group of every copy within its budget at [join $corners {, }]"
