# Functional ECO with laypnr's own steps: follow_edits opens an incremental session, update_netlist brings the
# routed design to the new netlist, and follow_edits -detailed places, routes and times what changed.

follow_edits
set ::eco_changed_nets [update_netlist $::eco_netlist]
puts "update_netlist: $::eco_changed_nets nets with other pins"
set ::eco_result [follow_edits -detailed -route_args $::eco_route_args]
puts "follow_edits: $::eco_result"
