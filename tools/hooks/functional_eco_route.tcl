# follow_edits -detailed places the new cells, routes the changed nets, detailed-routes and times them.

set ::eco_result [follow_edits -detailed -route_args $::eco_route_args]
puts "follow_edits: $::eco_result"
