source flow/top/common.tcl
open_modes $build/10_global_route.odb

# FILL
# Every gap of the rows is filled before routing, with decap cells where they fit.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/11_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

write_db $build/11_detail_route.odb
