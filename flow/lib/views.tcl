source [file join [file dirname [info script]] setup.tcl]

# One corner is loaded in this session. With several, every view took the
# slow corner's clock-to-output, which hides hold misses at the next level.
set corner $::env(CORNER)
read_db $build_dir/final.odb

# The view constraints leave out the input drivers, which the model would
# otherwise count into every arc from the clock port. They are read once
# the wires are extracted, so that port delays count from the mean clock
# arrival of the routed tree, and the wires are read again after them,
# since a load set later is timed wrongly until then.
source $::env(PLATFORM_DIR)/setRC.tcl
set folder $build_dir/abstract
file mkdir $folder
set spef $folder/${design}_$corner.spef
extract_routed_parasitics $spef
set ::clock_tree_built 1
read_sdc constraints/[constraint_name].views.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

with_output_to_variable latency {report_clock_latency -digits 1}
set out [open $report_dir/views_$corner.txt w]
puts $out $latency
close $out
