source [file join [file dirname [info script]] setup.tcl]

# The mode SDCs count the port delays from the register clock pin whose
# clock arrival is nearest the mean, which a helper of the sign-off command
# picks. The hand-off SDC must stand without that command, so this session
# reads the routed level at one corner with one mode's constraints, as the
# views are read, and writes the pin that the helper picked, as write_sdc
# names it.
set mode $::env(MODE)
read_db $build_dir/final.odb
read_spef $build_dir/abstract/${design}_$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

set pin [port_reference_pin $mode]
set stream [open $build_dir/abstract/reference_$mode.txt w]
puts $stream $pin
close $stream
puts "mode $mode: port delays count from $pin"
