source flow/partition/common.tcl
open_modes $build/11_cts_repair.odb

# GLOBAL ROUTE
# Signals on M2 to M6 and the tree on M4 to M6. The band's M6 obstruction keeps signals off the top's
# tracks there.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build/12_congestion.rpt

estimate_parasitics -global_routing
report_scenes

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repaired design is routed again whole, so that every new net has its guides.
global_route -congestion_report_file $build/12_congestion.rpt

estimate_parasitics -global_routing
report_scenes
report_design_area

write_db $build/12_global_route.odb
