set level $::env(TIMING_LEVEL)
source flow/$level/settings.tcl
set corner [string toupper $::env(TIMING_CORNER)]
set spef_only [expr {[info exists ::env(TIMING_SPEF_ONLY)] && $::env(TIMING_SPEF_ONLY)}]
set checks {SS setup FF hold}
if {$spef_only} { dict set checks TT none }
if {![dict exists $checks $corner]} { error "final timing is read at SS (setup) or FF (hold), not at $corner" }
set check [dict get $checks $corner]
set out [expr {[info exists ::env(TIMING_OUT)] ? $::env(TIMING_OUT) : "$build/final_timing"}]
file mkdir $out

# LIBRARIES AND LAYOUT
# The layout is read from its DEF, as sign-off reads it, so that the same extraction and timer give
# the same figures (the place-and-route tool's own read the spine's long wires some 20 ps faster).
# A session that writes only the parasitics keeps the thread count of its command line.
if {!$spef_only} { set_thread_count $threads }
foreach lib $libs($corner) { read_liberty $lib }
if {[info exists partition_libs($corner)]} { read_liberty $partition_libs($corner) }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists ram_masters]} { foreach master $ram_masters { read_lef $platform/lef/$master.lef } }
if {[info exists partition_lef]} { read_lef $partition_lef }
read_def $build/final/$top.def

# EXTRACTION
# Sign-off sets the kit's via resistances (ohms) on the cut layers and extracts the rules' only
# model, the same at every corner. The platform's setRC.tcl is not sourced here, since it would write
# its via values in kilohms over these.
set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$corner.spef
if {$spef_only} {
  puts "parasitics of $corner written to $out/$corner.spef"
  exit
}

# CONSTRAINTS
# Functional mode alone. The port delays count from the mean clock arrival on the extracted wires at
# this corner, so the parasitics are read before the SDC, and again after it, because a net that was
# reduced before set_load keeps its old load.
read_spef $out/$corner.spef
set ::clock_tree_built 1
foreach sdc $mode_sdc(func) { read_sdc $sdc }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $out/$corner.spef

# WORST ENDPOINTS
set path_count 100
set side [expr {$check eq "setup" ? "max" : "min"}]
set_cmd_units -time ps

# The worst hundred of each path group hold the worst hundred of all.
set worst [dict create]
foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
  dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
}
set endpoints [lsort -real -index 1 [lmap {endpoint value} $worst { list $endpoint [lindex $value 0] }]]

set file [open $out/timing_$corner.txt w]
puts $file "mode func corner $corner check $check"
puts $file "slack_ps endpoint startpoint"
foreach pair [lrange $endpoints 0 [expr {$path_count - 1}]] {
  set endpoint [lindex $pair 0]
  lassign [dict get $worst $endpoint] slack startpoint
  puts $file [format "%.3f %s %s" $slack $endpoint $startpoint]
}
close $file

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $out/${check}_$corner.rpt
puts [format "func %s %s: worst %.1f ps" $corner $check [lindex $endpoints 0 1]]
