source flow/top/common.tcl
source tools/hooks/routed_repair.tcl
open_modes $build/11_detail_route.odb

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes

# REPAIR ON THE ROUTED DATABASE
# Whatever setup, hold or limit still fails on extracted wires is repaired here, with the hold margin
# that sign-off's extraction needs; each round is routed again and kept only if it gains.
set_opt_config -keep_port_buffers 1
repair_on_routes $routed_hold_margin {-case_ports} [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes

write_db $build/12_eco.odb
