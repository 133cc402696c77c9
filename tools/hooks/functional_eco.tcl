# Functional ECO with laypnr's own steps: follow_edits opens an incremental session, and update_netlist brings the
# routed design to the new netlist. functional_eco_route.tcl then places, routes and times what changed.

follow_edits
set ::eco_changed_nets [update_netlist $::eco_netlist]
puts "update_netlist: $::eco_changed_nets nets with other pins"
