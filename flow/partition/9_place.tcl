source flow/partition/common.tcl
open_stage $build/8_scan_stitch.odb [list $sdc_body $sdc_scan]

# GLOBAL PLACEMENT
# Again from the first placement, now with the chain nets.
global_placement -timing_driven -incremental -density [placement_density]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/9_place.odb
write_def $build/9_place.def
write_verilog -remove_cells [list $tap_cell] $build/9_place.v
