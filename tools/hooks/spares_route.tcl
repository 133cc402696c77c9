# follow_edits -detailed routes the changed nets, detailed-routes and times them.

set ::spare_route_result [follow_edits -detailed -route_args $::spare_route_args]
puts "follow_edits: $::spare_route_result"
