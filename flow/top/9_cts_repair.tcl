source flow/top/common.tcl
open_modes $build/8_cts.odb
estimate_parasitics -placement
report_scenes

# CLOCK ARRIVALS
# The top's registers against the partitions' clock pins plus the latency inside their views.
report_clock_skew -digits 1
report_clock_latency -digits 1

# SETUP AND HOLD
# Both modes at both corners, so hold is repaired at FF on the shift paths between the top and the
# partitions of its phase and on the chain joints across the spine too.
# Limits first. The sign-off modes hold scan_en by case analysis, so its tree is repaired only with
# -case_ports; the first run left 162 scan-enable pins at 0.46 ns against the 0.32 ns limit.
set_opt_config -keep_port_buffers 1
repair_design -case_ports

# Timing is repaired on global routes, since the tree was balanced on them and the placement
# estimates put the clock wires some 100 ps off.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
report_scenes
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired on placement estimates. The global-route estimates give the clock nets the
# platform's layer values, which put the top's tree some 30% later than extraction, and more on the
# reference registers' longer way through the clock mux than on a partition's clock pin ahead of the
# view's fixed latency: they read the egress outputs 38 ps worse still than placement estimates, and
# 83 to 163 ps short of sign-off, where the repair put 12,650 hold buffers that sign-off does not
# need (run top-14).
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

global_route -allow_congestion
estimate_parasitics -global_routing
report_scenes
report_design_area

write_db $build/9_cts_repair.odb
write_def $build/9_cts_repair.def
