# Usage, in the layout tool from the project's root:
#   LEVEL=L BUILD_DIR=B STAGE=S [CLASS_OUT=F] scripts/path_classes.tcl
#     a stage database of one level, with placement or global-route wires
#   FLAT=1 [CORNER=SS] [CLASS_OUT=F] + flat_design.tcl's settings
#     both levels flat, with their extracted wires
# Sorts every setup endpoint of func at SS within MARGIN ps (default 100)
# into the classes below and prints, for each, the endpoints that fail,
# those within the margin, and the worst slack. Exit 2 where it cannot run.

set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 100.0}]
set macro_patterns {fakeregfile_128x64 fakeram_256x64}
set stream_ports {evt_* desc_*}
set classes {
  macro_output "macro output paths"
  macro_input "macro input paths"
  slice_link "slice links"
  stream_port "stream ports"
  other_port "other block ports"
  pool "pool decision cycle"
  internal "other internal logic"
}

proc cannot_run {message} {
  puts "cannot run: $message"
  exit 2
}

# LOAD
if {[info exists ::env(FLAT)]} {
  set ::env(MODES) func
  source [file join [file dirname [info script]] flat_design.tcl]
  set scene [scene_of func]
  set where "flat block, extracted, func at $corner"
  set slice_level 0
} else {
  foreach name {LEVEL BUILD_DIR STAGE} {
    if {![info exists ::env($name)]} {
      cannot_run "$name is not set"
    }
  }
  set ::env(CORNER) SS
  source flow/lib/setup.tcl
  # The classes are judged with sign-off's derates, not the layout's.
  unset -nocomplain ::macro_repair_derate
  set stage $::env(STAGE)
  if {![file readable $build_dir/$stage.odb]} {
    cannot_run "cannot read $build_dir/$stage.odb"
  }
  if {[regexp {^(8|9|1[0-2])_} $stage]} {
    set ::clock_tree_built 1
  }
  load_stage $stage
  if {[regexp {^1[0-2]_} $stage]} {
    if {[regexp {^10_} $stage]} {
      estimate_parasitics -global_routing
      set wires "global routes"
    } else {
      read_spef $build_dir/11_eco.spef
      set wires "extracted"
    }
  } else {
    estimate_parasitics -placement
    set wires "placement"
  }
  set scene [lindex [get_scenes] 0]
  set where "$::env(LEVEL) at $stage, $wires, func at SS"
  set slice_level [expr {$design eq "cpe_slice"}]
}

# CLASSES
proc is_port {object} {
  return [get_property $object is_port]
}

proc owner_cell {object} {
  if {[is_port $object]} {
    return ""
  }
  return [get_cells -of_objects $object]
}

proc is_macro {cell} {
  global macro_patterns
  if {$cell eq ""} {
    return 0
  }
  return [expr {[lsearch -exact $macro_patterns [get_property $cell ref_name]] >= 0}]
}

proc slice_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> copy]} {
    return $copy
  }
  return ""
}

proc path_class {end} {
  global stream_ports slice_level
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_name [get_full_name $start]
  set finish_name [get_full_name $finish]
  if {[is_macro [owner_cell $start]]} {
    return macro_output
  }
  if {[is_macro [owner_cell $finish]]} {
    return macro_input
  }
  set start_cell [owner_cell $start]
  set finish_cell [owner_cell $finish]
  foreach cell [list $start_cell $finish_cell] {
    if {$cell ne "" && [get_property $cell ref_name] eq "cpe_slice"} {
      return slice_link
    }
  }
  if {[slice_of $start_name] ne [slice_of $finish_name]} {
    return slice_link
  }
  foreach object [list $start $finish] {
    if {[is_port $object]} {
      if {$slice_level} {
        return slice_link
      }
      foreach pattern $stream_ports {
        if {[string match $pattern [get_full_name $object]]} {
          return stream_port
        }
      }
      return other_port
    }
  }
  if {[string match u_pool.* $start_name] && [string match u_pool.* $finish_name]} {
    return pool
  }
  return internal
}

# ENDPOINTS
set ends [find_timing_paths -scenes $scene -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set counts [dict create]
foreach {class label} $classes {
  dict set counts $class [list 0 0 ""]
}
foreach end $ends {
  set class [path_class $end]
  set slack [get_property $end slack]
  lassign [dict get $counts $class] failing near worst
  if {$slack < 0} {
    incr failing
  }
  incr near
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  dict set counts $class [list $failing $near $worst]
  if {![info exists worst_end($class)]} {
    set worst_end($class) "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
  }
}

# TABLE
set lines [list "endpoints of $where, within $margin ps" \
  [format "%-24s %8s %8s %10s  %s" class failing near worst_ps worst_path]]
foreach {class label} $classes {
  lassign [dict get $counts $class] failing near worst
  set path [expr {[info exists worst_end($class)] ? $worst_end($class) : ""}]
  lappend lines [format "%-24s %8d %8d %10s  %s" $label $failing $near \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $path]
}
set text [join $lines "\n"]
puts $text
if {[info exists ::env(CLASS_OUT)]} {
  set out [open $::env(CLASS_OUT) w]
  puts $out $text
  close $out
}
