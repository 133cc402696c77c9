# follow_edits -detailed routes the nets whose pins changed, detailed-routes and times them.

set ::metal_route_result [follow_edits -detailed -route_args $::metal_route_args]
puts "follow_edits: $::metal_route_result"
