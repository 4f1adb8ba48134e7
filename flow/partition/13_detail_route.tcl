source flow/partition/common.tcl
open_modes $build/12_global_route.odb

# FILL
# Every gap of the rows is filled before routing, with decap cells where they fit. Decap cells carry
# M1 shapes that the router must see, and wires laid first can break spacing to them.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/13_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

write_db $build/13_detail_route.odb
