source flow/partition/common.tcl
open_modes $build/10_cts.odb
estimate_parasitics -placement
report_scenes

# SETUP AND HOLD
# Both modes at both corners, so hold is repaired at FF with the shift paths of the chains too.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes
report_design_area

write_db $build/11_cts_repair.odb
write_def $build/11_cts_repair.def
