# The netlist of the changed RTL replaces the loaded one where function
# differs, and new cells are put near their connections.
if {![info exists ::eco_netlist]} {
  error "netlist_change: ::eco_netlist names no netlist"
}
set changed_nets [update_netlist $::eco_netlist]
puts "netlist change: $changed_nets nets with other pins"
