# ROUTED REPAIR
# The router's own repair on extracted wires: each round repairs, routes the changed nets again and
# extracts, and a round that loses is undone. The flow's ECO stages call it by this name.
proc repair_on_routes {hold_margin design_args extract_args route_args} {
  set options [list -setup_margin 0 -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args]
  if {[llength $design_args]} { lappend options -design_args $design_args }
  repair_routed_timing {*}$options
}
