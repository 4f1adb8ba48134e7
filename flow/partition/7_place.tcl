source flow/partition/common.tcl
open_stage $build/6_scan_swap.odb [list $sdc_body]

global_placement -timing_driven -density [placement_density]

write_db $build/7_place.odb
