source flow/top/common.tcl
open_modes $build/13_hold_eco.odb
file mkdir $build/final

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $build/final/antenna.rpt]
detailed_route -check_only -output_drc $build/final/route_drc.rpt
if {$antennas} { error "$antennas antenna violations" }

# LAYOUT AND NETLIST
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog -remove_cells [concat $tap_cell $decap_cells $filler_cells] $build/final/$top.v
foreach mode {func shift} {
  write_sdc -mode $mode $build/final/${top}_$mode.sdc
}

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$top.spef
read_spef $build/final/$top.spef

sta::redirect_file_begin $build/final/timing.rpt
puts "setup at SS and hold at SS and FF, both modes, extracted parasitics"
report_scenes
report_design_area
foreach scene {func_SS shift_SS} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1
}
foreach scene {func_FF shift_FF} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1
}
report_clock_skew -digits 1
sta::redirect_file_end
