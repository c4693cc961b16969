# Pin order and port budgets of cpe_slice: every pin of the routed slice
# with its direction, interface group, layer, place on its edge and rank
# from north to south, and the share of the cycle that each mode's
# constraints give the slice and the top at that pin.
#
# Run by the layout tool with LEVEL=cpe_slice BUILD_DIR=build/cpe_slice
# CORNER=SS, as make handoff runs it. PINS_OUT names the table to write;
# SPEC the specification whose table "Slice pins and port budgets" gives
# the interface groups (doc/specification.rst); MODE_SDC_<mode> may name
# another constraint file for a mode.
#
# Positions and layers come from the final database. The delays come from
# the constraints as the flow reads them: each mode's SDC is read on the
# routed slice and written back by the tool, and the delays are taken from
# what it writes. Exit 1 when the pins and the specification's groups do
# not agree (a pin in no group or two, a group whose pin count differs),
# 2 when an input cannot be read.
if {![info exists ::env(PLATFORM_DIR)] && [info exists ::env(FLOW_HOME)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source [file join [file dirname [info script]] .. flow lib setup.tcl]

proc cannot_run {message} {
  puts "slice pins cannot run: $message"
  exit 2
}

set out_path $::env(PINS_OUT)
file mkdir [file dirname $out_path]
set spec_path [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "doc/specification.rst"}]
if {$design ne "cpe_slice"} {
  cannot_run "LEVEL is $design, not cpe_slice"
}

# LAYOUT
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# The edge that a pin's shape touches, and its place along that edge: the
# y of its middle on the east and west edges, the x on the north and south.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] != 1} {
    cannot_run "$name has [llength $shapes] shapes, one expected"
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  lassign $die_box dx0 dy0 dx1 dy1
  if {$x1 == $dx1} {
    set edge east
  } elseif {$x0 == $dx0} {
    set edge west
  } elseif {$y1 == $dy1} {
    set edge north
  } elseif {$y0 == $dy0} {
    set edge south
  } else {
    cannot_run "$name lies on no edge of the die"
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  dict set pins $name [dict create direction [string tolower [$bterm getIoType]] layer $layer edge $edge \
    x $x y $y along [expr {$edge in {east west} ? $y : $x}]]
}

# Rank from north to south on each edge; along the north and south edges,
# where every pin is as far north, from west to east (lsort keeps the
# order of equal elements).
foreach edge {east west north south} {
  set on_edge {}
  dict for {name pin} $pins {
    if {[dict get $pin edge] eq $edge} {
      lappend on_edge [list $name [dict get $pin y] [dict get $pin x]]
    }
  }
  set ordered [lsort -real -index 2 $on_edge]
  set ordered [lsort -real -decreasing -index 1 $ordered]
  set rank 0
  foreach entry $ordered {
    dict set pins [lindex $entry 0] rank [incr rank]
  }
}

# GROUPS
# The rows of the specification's table "Slice pins and port budgets":
# group, ports (each in double back-quotes), pin count.
proc read_groups {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set start [lsearch -exact $lines "Slice pins and port budgets"]
  if {$start < 0} {
    cannot_run "$path has no section Slice pins and port budgets"
  }
  set table [lsearch -start $start -glob $lines ".. list-table::*"]
  if {$table < 0} {
    cannot_run "$path has no table in section Slice pins and port budgets"
  }
  set rows {}
  foreach line [lrange $lines [expr {$table + 1}] end] {
    if {[string match "   \\* - *" $line]} {
      lappend rows [list [string trim [string range $line 7 end]]]
    } elseif {[string match "     - *" $line] && [llength $rows]} {
      set row [lindex $rows end]
      lappend row [string trim [string range $line 7 end]]
      lset rows end $row
    } elseif {[string match "       *" $line] && [string trim $line] ne "" && [llength $rows]} {
      set row [lindex $rows end]
      lset row end "[lindex $row end] [string trim $line]"
      lset rows end $row
    } elseif {[string trim $line] eq "" || [string match "   :*" $line]} {
      continue
    } else {
      break
    }
  }
  if {[llength $rows] < 2 || [lindex $rows 0 0] ne "group"} {
    cannot_run "$path: the table of slice pins has no header row starting with group"
  }
  set groups {}
  foreach row [lrange $rows 1 end] {
    lassign $row group ports count
    set names [lmap {match name} [regexp -all -inline {``([a-z_]+)``} $ports] {set name}]
    if {![string is integer -strict $count] || [llength $names] == 0} {
      cannot_run "$path: cannot read the slice pin group '$group'"
    }
    dict set groups $group [dict create ports $names count $count]
  }
  return $groups
}

set groups [read_groups $spec_path]
set problems {}
set port_group {}
dict for {group entry} $groups {
  foreach port [dict get $entry ports] {
    if {[dict exists $port_group $port]} {
      lappend problems "$port is in groups [dict get $port_group $port] and $group"
    }
    dict set port_group $port $group
  }
}
set counts {}
dict for {name pin} $pins {
  set port [lindex [split $name {[}] 0]
  if {![dict exists $port_group $port]} {
    lappend problems "pin $name is in no group of the specification"
    continue
  }
  dict set pins $name group [dict get $port_group $port]
  dict incr counts [dict get $port_group $port]
}
dict for {group entry} $groups {
  set found [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  if {$found != [dict get $entry count]} {
    lappend problems "group $group has $found pins in the layout, the specification says [dict get $entry count]"
  }
}

# BUDGETS
# Each mode's constraints as the tool holds them after reading the SDC,
# written back in the tool's own words.
foreach mode $modes {
  read_sdc -mode $mode [expr {[info exists ::env(MODE_SDC_$mode)] ? $::env(MODE_SDC_$mode) : [mode_sdc $mode]}]
}
set budgets {}
foreach mode $modes {
  set file $out_path.$mode.sdc
  write_sdc -mode $mode $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {![regexp -line {^create_clock -name clk -period ([0-9.]+) } $text -> period]} {
    cannot_run "the constraints of $mode have no clock clk"
  }
  dict set budgets $mode period $period
  foreach {match kind value clock side name} [regexp -all -inline -line \
      {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{?(\w+)\}?\] -(max|min) -add_delay \[get_ports \{?([^\}\s]+)\}?\]$} $text] {
    if {$clock ne "clk"} {
      cannot_run "$name is timed on $clock in $mode"
    }
    dict set budgets $mode $name $side $value
  }
  foreach {match value name} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports \{?([^\}\s]+)\}?\]$} $text] {
    dict set budgets $mode $name case $value
  }
  if {[regexp -line {^create_clock -name clk -period [0-9.]+ \[get_ports \{?([^\}\s]+)\}?\]$} $text -> clock_port]} {
    dict set budgets $mode $clock_port clock 1
  }
}

# A timed pin: the slice's share (the cycle less the top's), the top's
# share (the delay outside the pin) and the top's least delay for hold. A
# pin held by case analysis is static, the clock pin is the clock.
proc budget_columns {mode name} {
  global budgets
  set period [dict get $budgets $mode period]
  if {![dict exists $budgets $mode $name]} {
    return [list untimed untimed untimed]
  }
  set entry [dict get $budgets $mode $name]
  if {[dict exists $entry case]} {
    set text "static [dict get $entry case]"
    return [list $text $text $text]
  }
  if {[dict exists $entry clock]} {
    return [list clock clock clock]
  }
  if {![dict exists $entry max] || ![dict exists $entry min]} {
    cannot_run "$name has no maximum and minimum delay in $mode"
  }
  set top [dict get $entry max]
  return [list [format %.1f [expr {$period - $top}]] [format %.1f $top] [format %.1f [dict get $entry min]]]
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "MISS $problem"
  }
  puts "SLICE PINS FAIL: [llength $problems] disagreements with $spec_path"
  exit 1
}

# TABLE
# One row a pin, from the north end of the east edge southward.
set header {pin direction group layer edge rank position_um x_um y_um}
foreach mode $modes {
  lappend header ${mode}_slice_ps ${mode}_top_ps ${mode}_top_min_ps
}
set rows {}
dict for {name pin} $pins {
  set row [list $name [dict get $pin direction] [dict get $pin group] [dict get $pin layer] [dict get $pin edge] \
    [dict get $pin rank] [um [dict get $pin along]] [um [dict get $pin x]] [um [dict get $pin y]]]
  foreach mode $modes {
    lappend row {*}[budget_columns $mode $name]
  }
  lappend rows $row
}
set rows [lsort -integer -index 5 $rows]
set rows [lsort -index 4 $rows]
set stream [open $out_path w]
puts $stream [join $header "\t"]
foreach row $rows {
  puts $stream [join $row "\t"]
}
close $stream

set edges [lsort -unique [lmap {name pin} $pins {dict get $pin edge}]]
set layers [lsort -unique [lmap {name pin} $pins {dict get $pin layer}]]
puts "[dict size $pins] pins of cpe_slice on the [join $edges {, }] edge on [join $layers {, }], in [dict size $groups] groups as $spec_path has them"
puts "SLICE PINS written to $out_path"
