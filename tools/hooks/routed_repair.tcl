# ROUTED REPAIR
# The router's own repair on extracted wires: each round repairs, routes the changed nets again and
# extracts, and a round that loses is undone. The flow's ECO stages call it by this name. With
# hold_ends set to missed, hold repair pads only the ends that miss the margin and keeps nothing in
# hand at the others, which it otherwise pads as well.
proc repair_on_routes {hold_margin design_args extract_args route_args {hold_ends all}} {
  set options [list -setup_margin 0 -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args]
  if {[llength $design_args]} { lappend options -design_args $design_args }
  if {$hold_ends eq "missed"} { lappend options -hold_args {-hold_missed_only} }
  repair_routed_timing {*}$options
}
