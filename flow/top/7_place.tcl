source flow/top/common.tcl
open_stage $build/6_scan_stitch.odb

# GLOBAL PLACEMENT
# Again from the first placement, now with the scan flops and the chain nets.
set_opt_config -keep_port_buffers 1
global_placement -timing_driven -incremental -density $placement_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_worst_slack -max
report_tns
report_design_area

write_db $build/7_place.odb
write_def $build/7_place.def
