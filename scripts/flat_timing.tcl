source [file join [file dirname [info script]] flat_design.tcl]

# REPORT
# What the run prints goes to a report as well, which the hand-off keeps.
set report_path $check_dir/flat_timing_${level}_${corner}.txt
set report [open $report_path w]
proc say {{line ""}} {
  puts $line
  puts $::report $line
  flush $::report
}

say "flat timing of $level at $corner, modes $modes"
say "netlists: [join $netlists {, }]"
set spefs [list $slice_spef]
if {[info exists top_spef]} {
  lappend spefs $top_spef
}
say "parasitics: [join $spefs {, }]"
say

set misses 0
set worst_lines {}

# SLACK BY MODE
say [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach mode $modes {
  set scene [scene_of $mode]
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      cannot_run "no $delay path in $mode at $corner"
    }
    set worst [get_property [lindex $ends 0] slack]
    set total [sta::total_negative_slack -$delay -scene $scene]
    lappend figures $worst $total
    if {$worst < 0} {
      incr misses
    }
    lappend worst_lines [format "%-6s %-5s %s" $mode [dict get {max setup min hold} $delay] [path_line [lindex $ends 0]]]
  }
  say [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $mode $corner {*}$figures]
}
say
say [format "%-6s %-5s %9s  %s" mode check slack "worst path"]
say [join $worst_lines "\n"]

# SLICE BOUNDARY
# Every crossing is one register-to-register path, from a top register to a
# slice copy or back. The worst of each direction is shown for every copy.
if {$level eq "tinos_cpe"} {
  set top_registers {}
  set copy_registers [dict create]
  foreach register [all_registers -cells] {
    set owner [register_level [get_full_name $register]]
    if {$owner eq "top"} {
      lappend top_registers $register
    } else {
      dict lappend copy_registers $owner $register
    }
  }
  say
  say [format "%-6s %-9s %-4s %-5s %9s  %s" mode copy way check slack path]
  foreach mode $modes {
    set scene [scene_of $mode]
    foreach copy $slice_copies {
      if {![dict exists $copy_registers $copy]} {
        cannot_run "no register in $copy"
      }
      set inside [dict get $copy_registers $copy]
      foreach {way from to} [list in $top_registers $inside out $inside $top_registers] {
        foreach {check delay} {setup max hold min} {
          set ends [find_timing_paths -scenes $scene -path_delay $delay -from $from -to $to \
            -group_path_count 1 -sort_by_slack]
          if {[llength $ends] == 0} {
            cannot_run "no $check path $way of $copy in $mode"
          }
          say [format "%-6s %-9s %-4s %-5s %s" $mode $copy $way $check [path_line [lindex $ends 0]]]
        }
      }
    }
  }
}

# SLICE PORTS AGAINST THEIR BUDGET
# The slice's constraints give the top a share of the cycle at every port:
# an input or output delay counted from the clock arrival at the register
# nearest the mean arrival of clk at the slice's registers. Here each port
# of each copy is measured in the flat block as the delay that the slice's
# constraint would have to give it, counted the same way from the mean
# arrival of clk at the copy's registers (rising-edge registers, without
# macros and clock gates):
#   input, setup: the latest arrival at the cells inside the copy on the
#     port's net, less the late clock arrival
#   input, hold: the earliest arrival there, less the early clock arrival
#   output, setup: the next edge's early clock arrival, less the setup
#     uncertainty, less the required time at the cell inside the copy that
#     drives the port
#   output, hold: the late clock arrival, plus the hold uncertainty, less
#     the hold requirement there
# The setup figure is the top's share of the cycle, against the slice's
# maximum delay; the hold figure must not fall below the slice's minimum
# delay (0). Both include the wire inside the copy up to its first or last
# cell, which the slice's own run also counts, so they are on the safe
# side. Each row is one port, mode and check, with the worst path through
# the port; a port with no path (a constant or the clock) has a dash.
proc clock_uncertainty {mode} {
  global check_dir
  set file $check_dir/flat_timing_uncertainty_$mode.sdc
  write_sdc -mode $mode $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  set found {}
  foreach check {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$check (\[-0-9.\]+) \\\{?clk\\\}?\$" $text -> value]} {
      cannot_run "no $check uncertainty of clk in $mode"
    }
    lappend found $value
  }
  return $found
}

# The mean early and late arrival of clk at the copy's registers.
proc copy_clock_arrival {copy scene} {
  set clock [get_clocks clk]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match $copy/* [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend earlies $early
      lappend lates $late
    }
  }
  if {![info exists earlies]} {
    cannot_run "no register of $copy has an arrival of clk in $scene"
  }
  set count [llength $earlies]
  return [list [expr {[tcl::mathop::+ {*}$earlies] / $count}] [expr {[tcl::mathop::+ {*}$lates] / $count}]]
}

# The times of clk's data at a pin, as report_arrival or report_required
# prints them: "(clk ^) r A:B f A:B" for each launching edge, A the early
# (or hold) and B the late (or setup) figure. Returns {early... late...}.
proc clk_times {command scene pin} {
  with_output_to_variable text {$command -scene $scene -digits 3 $pin}
  set early {}
  set late {}
  foreach {match a b} [regexp -all -inline {\(clk [\^v]\) [rf] ([-0-9.]+|---):([-0-9.]+|---)} $text] {
    if {$a ne "---"} {
      lappend early $a
    }
    if {$b ne "---"} {
      lappend late $b
    }
  }
  return [list $early $late]
}

# The delays of one port in one scene, as the slice's constraint would
# give them: {setup hold}, each empty where no time is known. The clock
# arrivals are {early late}, the uncertainties {setup hold}.
proc port_figures {copy pin direction scene period arrival uncertainty} {
  lassign $arrival clock_early clock_late
  lassign $uncertainty setup_uncertainty hold_uncertainty
  set inner [get_nets -quiet [get_full_name $pin]]
  if {$inner eq ""} {
    cannot_run "no net inside $copy for [get_full_name $pin]"
  }
  set cells [get_pins -of_objects $inner -filter "direction == $direction"]
  if {[llength $cells] == 0} {
    cannot_run "no cell inside $copy on [get_full_name $pin]"
  }
  set command [expr {$direction eq "input" ? "report_arrival" : "report_required"}]
  set early {}
  set late {}
  foreach cell $cells {
    lassign [clk_times $command $scene $cell] e l
    lappend early {*}$e
    lappend late {*}$l
  }
  set setup ""
  set hold ""
  if {$direction eq "input"} {
    if {[llength $late]} {
      set setup [expr {[tcl::mathfunc::max {*}$late] - $clock_late}]
    }
    if {[llength $early]} {
      set hold [expr {[tcl::mathfunc::min {*}$early] - $clock_early}]
    }
  } else {
    if {[llength $late]} {
      set setup [expr {$period + $clock_early - $setup_uncertainty - [tcl::mathfunc::min {*}$late]}]
    }
    if {[llength $early]} {
      set hold [expr {$clock_late + $hold_uncertainty - [tcl::mathfunc::max {*}$early]}]
    }
  }
  return [list $setup $hold]
}

if {$level eq "tinos_cpe"} {
  set ports_path $check_dir/flat_timing_${level}_${corner}_ports.tsv
  set ports [open $ports_path w]
  puts $ports [join {mode corner copy port direction check delay_ps slack_ps clock_early_ps clock_late_ps startpoint endpoint} "\t"]
  say
  say "slice ports: the delay outside each copy's worst port, as the slice's constraints count it"
  say [format "%-6s %-9s %8s %8s  %8s %-26s %8s %-26s" mode copy early_ps late_ps max_ps "port" min_ps "port"]
  foreach mode $modes {
    set_mode $mode
    set scene [scene_of $mode]
    set period [get_property [get_clocks clk] period]
    set uncertainty [clock_uncertainty $mode]
    foreach copy $slice_copies {
      set arrival [copy_clock_arrival $copy $scene]
      set clock_columns [lmap time $arrival {format %.1f $time}]
      set worst [dict create setup {} hold {}]
      foreach pin [get_pins $copy/*] {
        set port [string range [get_full_name $pin] [string length $copy/] end]
        set direction [get_property $pin direction]
        set figures [port_figures $copy $pin $direction $scene $period $arrival $uncertainty]
        foreach check {setup hold} delay {max min} figure $figures {
          set ends [find_timing_paths -scenes $scene -path_delay $delay -through $pin -group_path_count 1]
          if {[llength $ends] == 0 || $figure eq ""} {
            puts $ports [join [list $mode $corner $copy $port $direction $check - - {*}$clock_columns - -] "\t"]
            continue
          }
          set end [lindex $ends 0]
          puts $ports [join [list $mode $corner $copy $port $direction $check [format %.1f $figure] \
            [format %.1f [get_property $end slack]] {*}$clock_columns \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] "\t"]
          # The worst setup delay is the largest, the worst hold delay the
          # least.
          set held [dict get $worst $check]
          if {$held eq "" || ($check eq "setup" && $figure > [lindex $held 0]) || ($check eq "hold" && $figure < [lindex $held 0])} {
            dict set worst $check [list $figure $port]
          }
        }
      }
      lassign [dict get $worst setup] setup setup_port
      lassign [dict get $worst hold] hold hold_port
      say [format "%-6s %-9s %8.1f %8.1f  %8.1f %-26s %8.1f %-26s" $mode $copy {*}$arrival $setup $setup_port $hold $hold_port]
    }
  }
  set_mode [lindex $modes 0]
  close $ports
  say "early_ps and late_ps: the copy's mean clock arrival; max_ps: the largest delay outside a port"
  say "for setup, min_ps: the least for hold. Every port of every copy, mode and check is in"
  say "$ports_path"
}

# WORST PATHS
set paths $check_dir/flat_timing_${level}_${corner}_paths.txt
file delete $paths
foreach mode $modes {
  foreach delay {max min} {
    report_checks -scenes [scene_of $mode] -path_delay $delay -group_path_count 5 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 1 >> $paths
  }
}
say "\nthe five worst paths of each mode and check are in $paths"

say
if {$misses} {
  say "FLAT TIMING FAIL: $misses negative worst slacks at $corner"
  exit 1
}
say "FLAT TIMING PASS at $corner"
