source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) clock.tcl]

load_stage 7_repair
set block [ord::get_db_block]

set macro_clocks [detach_macro_clocks $block $macro_masters $macro_clock_pins]

# CLOCK TREE
# The tree is priced on M5, where it is routed; the platform's clock wire
# figure is well above M5's resistance and would deepen the tree. A hook
# may add the layout tool's own options, such as a bound on skew.
set_wire_rc -clock -layer $clock_wire_layer
set clock_tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers]
run_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options

set attached [attach_macro_clocks $block $macro_clocks $macro_clock_buffer $macro_clock_feed_levels]
foreach item $attached {
  puts [format "macro clock %s (%s) beside leaf %s, %.1f um away" {*}$item]
}

# The repairs behind the tree come in the next stage, which reads the
# constraints afresh with the tree in place.
propagate_clocks
detailed_placement
check_placement -verbose

save_stage 8_clock
estimate_parasitics -placement
report_clock_tree 8_clock
