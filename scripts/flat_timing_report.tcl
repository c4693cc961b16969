# Usage: tclsh scripts/flat_timing_report.tcl OUT REPORT...
# The flat timing run's reports, one a corner (scripts/flat_timing.tcl),
# gathered into one text for the hand-off: a head with each corner's
# verdict, then each report as the run wrote it, with its worst slack by
# mode, the boundary of every slice copy and the delays outside the
# slices' ports.
set out_path [lindex $argv 0]
set reports [lrange $argv 1 end]
if {[llength $reports] == 0} {
  puts stderr "usage: tclsh scripts/flat_timing_report.tcl OUT REPORT..."
  exit 2
}

set verdicts {}
set texts {}
foreach path $reports {
  if {[catch {open $path} stream]} {
    puts stderr "cannot read $path"
    exit 2
  }
  set text [string trimright [read $stream]]
  close $stream
  if {![regexp -line {^FLAT TIMING (PASS|FAIL)\M.*$} $text verdict]} {
    puts stderr "$path has no verdict, so its run did not end"
    exit 2
  }
  lappend verdicts "[file tail $path]: $verdict"
  lappend texts $path $text
}

set stream [open $out_path w]
puts $stream "Flat timing of tinos_cpe with its four slices"
puts $stream "=============================================="
puts $stream ""
puts $stream "Both routed netlists linked into one, each level with its own extracted"
puts $stream "parasitics (the slice's SPEF once for each copy), timed in every mode with"
puts $stream "the top's constraints by scripts/flat_timing.tcl, as make checks runs it."
puts $stream "Slacks and delays in ps."
puts $stream ""
foreach verdict $verdicts {
  puts $stream "  $verdict"
}
foreach {path text} $texts {
  puts $stream ""
  puts $stream ""
  puts $stream $path
  puts $stream [string repeat - [string length $path]]
  puts $stream ""
  puts $stream $text
}
close $stream
puts "flat timing report of [llength $reports] corners in $out_path: [join [lmap v $verdicts {lindex $v end-2}] {, }]"
