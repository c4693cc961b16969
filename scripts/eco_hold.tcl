# Run by the layout tool with LEVEL=tinos_cpe, BUILD_DIR (a routed top with
# its views), HOLD_OUT and, for the ECO's top, TOUCHED and COUPLED (the nets
# it rewired or wired anew, and the other nets beside their wires). Writes
# the fast corner's hold slack of every endpoint under the limit, in every
# mode, and for the ECO's top whether the data path or either clock path
# meets a touched net, else a coupled one.
set ::env(CORNER) FF
source [file join [file dirname [info script]] .. flow lib setup.tcl]

set slack_limit 50.0                       ;# ps, well above the 10 ps repair margin

proc cannot_run {text} {
  puts "ECO HOLD CANNOT RUN: $text"
  exit 2
}

foreach file [list $build_dir/final.odb $build_dir/abstract/${design}_FF.spef] {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}

# TIMING
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_constraints
read_spef $build_dir/abstract/${design}_FF.spef

proc read_net_set {variable} {
  set nets [dict create]
  if {![info exists ::env($variable)]} {
    return $nets
  }
  if {![file readable $::env($variable)]} {
    cannot_run "$::env($variable) is missing"
  }
  set stream [open $::env($variable)]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set nets $name 1
  }
  close $stream
  if {[dict size $nets] == 0} {
    cannot_run "$::env($variable) names no net"
  }
  return $nets
}

set touched [read_net_set TOUCHED]
set coupled [read_net_set COUPLED]
set net_class [dict create]

# The class of the nets that a path's pins lie on: touched, coupled or no.
proc path_class {pins} {
  global touched coupled net_class
  set class no
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $net_class $name]} {
      set found no
      foreach net [get_nets -quiet -of_objects $pin] {
        set net_name [get_full_name $net]
        if {[dict exists $touched $net_name]} {
          set found touched
        } elseif {$found eq "no" && [dict exists $coupled $net_name]} {
          set found coupled
        }
      }
      dict set net_class $name $found
    }
    set found [dict get $net_class $name]
    if {$found eq "touched"} {
      return touched
    }
    if {$found eq "coupled"} {
      set class coupled
    }
  }
  return $class
}

# ENDPOINTS
set out [open $::env(HOLD_OUT) w]
puts $out [join {scene endpoint slack_ps touched} "\t"]
set count 0
foreach scene [get_scenes] {
  set paths [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $slack_limit]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set flag -
    if {[dict size $touched]} {
      set pins [[$path path] pins]
      set capture [$path target_clk_path]
      if {$capture ne "NULL" && $capture ne ""} {
        lappend pins {*}[$capture pins]
      }
      set flag [path_class $pins]
    }
    puts $out [join [list [get_name $scene] [get_full_name $endpoint] [format %.2f [get_property $path slack]] $flag] "\t"]
    incr count
  }
}
close $out
if {$count == 0} {
  cannot_run "no hold path under $slack_limit ps"
}
puts "hold slack of $count endpoints under $slack_limit ps written to $::env(HOLD_OUT)"
