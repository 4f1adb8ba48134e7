source flow/top/common.tcl
open_modes $build/9_cts_repair.odb

# CHAIN INPUT BUFFERS
# The top's own scan inputs had no load when the ports were buffered, so the stitched chains start
# at the pin. Each gets its port buffer here, ahead of the routes.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets "scan_in\[$chain\]"] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
detailed_placement

# GLOBAL ROUTE
# Signals on M2 to M7 and the trees on M4 to M7. The partitions' abstracts keep the top on M7 over
# them, but for M6 in the band along their spine edge.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# The mouth of the spine, where the head's buses turn east between partitions 0 and 4, is left a
# few tracks short even with every track counted. The congestion report keeps those gcells, and
# the detailed router is left to resolve them.
global_route -allow_congestion -congestion_report_file $build/10_congestion_first.rpt

estimate_parasitics -global_routing
report_scenes

# REPAIR ON GLOBAL ROUTES
# Timing alone, and hold on placement estimates as at the tree's repair. repair_design here put
# 24,718 buffers on 21,194 nets that run into or over the partitions, for edges sharper than any
# limit asks, and the repair after it did not end. Slew and load were repaired at placement and
# after the tree.
set_opt_config -keep_port_buffers 1
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repaired design is routed again whole, so that every new net has its guides.
global_route -allow_congestion -congestion_report_file $build/10_congestion.rpt

estimate_parasitics -global_routing
report_scenes
report_design_area

write_db $build/10_global_route.odb
