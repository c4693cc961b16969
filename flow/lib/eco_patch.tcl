source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] functional_eco.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) eco.tcl]

# START DATABASE
# The routed top of the frozen release, with the netlist of the changed RTL
# beside it. This session only finds the change and writes it down; the
# next one applies it to a fresh copy of the same database.
read_db $eco_start_db
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set before [netlist_snapshot $block]

# NETLIST CHANGE
# The layout tool's own step rewires the database until every register,
# block and port takes the function of the new netlist, keeping the gates
# whose nets it proves equal. Its scan flops have no scan in the new
# netlist, and its chains end at tied ports there, so the change it makes
# to the scan is dropped below.
set ::eco_netlist $::env(ECO_NETLIST)
if {![info exists ::env(FLOW_HOOKS)] || ![file exists $::env(FLOW_HOOKS)/netlist_change.tcl]} {
  error "no netlist change step: the layout tool's hook netlist_change.tcl is missing"
}
run_hook netlist_change
set after [netlist_snapshot $block]

# PATCH
write_netlist_patch $before $after $build_dir/eco_patch.tsv
