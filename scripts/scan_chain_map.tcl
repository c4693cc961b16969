# Usage: tclsh scripts/scan_chain_map.tcl SLICE_CHAINS TOP_CHAINS OUT [FLOPS_OUT]
# Writes every chain of the block at the top's ports: the slice's chains
# once for each copy, then the top's own. With FLOPS_OUT, also every flop
# of every chain in shift order, from the flops.tsv beside each level's
# chains.tsv.
lassign $argv slice_file top_file out_file flops_file

source [file join [file dirname [info script]] tsv.tcl]

set slice_chains [read_tsv $slice_file]
set top_chains [read_tsv $top_file]
set slices 4
set per_slice [llength $slice_chains]

set out [open $out_file w]
puts $out [join {chain scan_in scan_out level instance block_in block_out length inverting first_flop last_flop} "\t"]
set lengths {}
for {set slice 0} {$slice < $slices} {incr slice} {
  foreach row $slice_chains {
    set port [expr {$per_slice * $slice + [dict get $row chain]}]
    puts $out [join [list $port "scan_in\[$port\]" "scan_out\[$port\]" cpe_slice u_slice$slice \
      [dict get $row scan_in] [dict get $row scan_out] [dict get $row length] [dict get $row inverting] \
      u_slice$slice.[dict get $row first_flop] u_slice$slice.[dict get $row last_flop]] "\t"]
    lappend lengths [dict get $row length]
  }
}
foreach row $top_chains {
  set port [dict get $row chain]
  puts $out [join [list $port "scan_in\[$port\]" "scan_out\[$port\]" tinos_cpe {} {} {} \
    [dict get $row length] [dict get $row inverting] [dict get $row first_flop] [dict get $row last_flop]] "\t"]
  lappend lengths [dict get $row length]
}
close $out

# FLOPS IN SHIFT ORDER
# Position 1 is the flop at the chain's scan_in. Every scan flop drives the
# next from QN, so the flop at position p holds the bit shifted in at
# scan_in inverted p-1 times (inverted 1 when p-1 is odd).
if {$flops_file ne ""} {
  set level_flops [dict create]
  foreach {level file} [list cpe_slice $slice_file tinos_cpe $top_file] {
    foreach row [read_tsv [file join [file dirname $file] flops.tsv]] {
      dict lappend level_flops $level [list [dict get $row chain] [dict get $row position] [dict get $row flop] [dict get $row inverted]]
    }
  }
  set out [open $flops_file w]
  puts $out [join {chain level instance position flop inverted} "\t"]
  set counts [dict create]
  for {set slice 0} {$slice < $slices} {incr slice} {
    foreach flop [dict get $level_flops cpe_slice] {
      lassign $flop chain position name inverted
      set port [expr {$per_slice * $slice + $chain}]
      puts $out [join [list $port cpe_slice u_slice$slice $position u_slice$slice.$name $inverted] "\t"]
      dict incr counts $port
    }
  }
  foreach flop [dict get $level_flops tinos_cpe] {
    lassign $flop chain position name inverted
    puts $out [join [list $chain tinos_cpe {} $position $name $inverted] "\t"]
    dict incr counts $chain
  }
  close $out
  # Each chain's flops must number its length in the chain map.
  foreach row [read_tsv $out_file] {
    set port [dict get $row chain]
    set found [expr {[dict exists $counts $port] ? [dict get $counts $port] : 0}]
    if {$found != [dict get $row length]} {
      error "chain $port lists $found flops, its length is [dict get $row length]"
    }
  }
  puts "[tcl::mathop::+ {*}[dict values $counts]] flops of [dict size $counts] chains in shift order in $flops_file"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "%d chains, %d flops, lengths %d to %d (longest %.1f%% over shortest)" \
  [llength $lengths] [tcl::mathop::+ {*}$lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
