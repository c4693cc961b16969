set ::env(MODES) func
set ::env(CORNER) SS
source [file join [file dirname [info script]] flat_design.tcl]

# TEST FLAG REGISTERS
# The flag rises at speed when a BIST start is taken, so in func every
# register that holds it or a staged copy must start timed paths, as any
# register does. A constant on one (case analysis) leaves its paths out.
set registers {}
foreach register [all_registers -cells] {
  if {[string match *bist_sel* [get_full_name $register]]} {
    lappend registers $register
  }
}
if {[llength $registers] == 0} {
  cannot_run "no register named *bist_sel* in $level"
}

set scene [scene_of func]
set untimed 0
set worst ""
puts [format "%-56s %9s  %s" register slack_ps verdict]
foreach register [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $registers] {
  set outputs [get_pins -of_objects $register -filter "direction == output"]
  if {[llength $outputs] == 0} {
    cannot_run "[get_full_name $register] has no output pin"
  }
  set ends [find_timing_paths -scenes $scene -path_delay max -from $outputs -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts [format "%-56s %9s  %s" [get_full_name $register] - UNTIMED]
    incr untimed
    continue
  }
  set end [lindex $ends 0]
  if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
    set worst $end
  }
  puts [format "%-56s %9.1f  ok" [get_full_name $register] [get_property $end slack]]
}

puts ""
if {$untimed} {
  puts "BIST SELECT FAIL: $untimed of [llength $registers] test flag registers start no timed path in func at SS"
  exit 1
}
puts "worst test flag path: [path_line $worst]"
puts "BIST SELECT PASS: all [llength $registers] test flag registers start timed paths in func at SS"
