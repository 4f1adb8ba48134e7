source flow/partition/common.tcl
open_stage $build/8_scan_stitch.odb [list $sdc_body $sdc_scan]

# PORT BUFFERS
# Every input and output but the clocks gets a buffer of its own, which the repairs keep, so that the
# partition's view shows one cell's load and drive at each pin.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Again from the first placement, now with the chain nets and the port buffers.
global_placement -timing_driven -incremental -density [placement_density]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/9_place.odb
write_def $build/9_place.def
write_verilog -remove_cells [list $tap_cell] $build/9_place.v
