source flow/partition/common.tcl
open_stage $build/9_place.odb [list $sdc_body $sdc_scan]

# Slow corner, ideal clocks, wires estimated from the placement.
estimate_parasitics -placement

sta::redirect_file_begin $build/9_place_timing.rpt
puts "setup at SS, ideal clocks, placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "failing endpoints [sta::endpoint_violation_count max]"
report_design_area

# The twentieth worst slack over all path groups bounds the report to the worst 20 paths.
set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set bound [get_property [lindex $ends [expr {min(19, [llength $ends] - 1)}]] slack]
puts "\nworst 20 setup paths over all path groups"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -slack_max $bound -fields {slew cap fanout input_pins} -digits 1
sta::redirect_file_end

