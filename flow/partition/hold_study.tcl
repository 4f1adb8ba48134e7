# Hold at a list of the partition's ends, as a stage's repair read it and as sign-off reads the final
# layout, so that the reads can be set against each other (run top-14).
#   STUDY_READ=stage  STUDY_STAGE names the database that a repair read (10_cts for the repair after
#                     the tree, on placement estimates; 11_cts_repair for the repair on global routes)
#   STUDY_READ=final  the final DEF with the extraction of final timing, in functional mode at
#                     STUDY_CORNER (SS or FF)
# STUDY_ENDS is a file with one end pin a line; STUDY_OUT the folder of the reports. At a stage the
# slack is the worst of the four scenes' holds in the end's worst scene.
set read $::env(STUDY_READ)
set out $::env(STUDY_OUT)
file mkdir $out
set file [open $::env(STUDY_ENDS)]
set ends [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file

if {$read eq "stage"} {
  source flow/partition/common.tcl
  set stage $::env(STUDY_STAGE)
  open_modes $build/$stage.odb
  if {$stage eq "10_cts"} {
    estimate_parasitics -placement
  } else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route
    estimate_parasitics -global_routing
  }
  set scenes {func_SS func_FF shift_SS shift_FF}
  set name $stage
} elseif {$read eq "final"} {
  source flow/partition/settings.tcl
  set corner $::env(STUDY_CORNER)
  set_thread_count $threads
  foreach lib $libs($corner) { read_liberty $lib }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $ram_masters { read_lef $platform/lef/$master.lef }
  read_def $build/final/$top.def
  set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$corner.spef
  read_spef $out/$corner.spef
  set ::clock_tree_built 1
  foreach sdc $mode_sdc(func) { read_sdc $sdc }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $out/$corner.spef
  set scenes {}
  set name final_$corner
} else {
  error "STUDY_READ is stage or final, not $read"
}

set_cmd_units -time ps
set file [open $out/$name.txt w]
puts $file "end hold_slack_ps scene"
foreach end $ends {
  set worst 1e9
  set where ""
  foreach scene [expr {[llength $scenes] ? $scenes : {""}}] {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $end] {*}$options] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$slack < $worst} { set worst $slack; set where $scene }
  }
  puts $file [format "%s %.1f %s" $end $worst $where]
}
close $file
set options [expr {[llength $scenes] ? {-scene func_FF} : {}}]
report_checks -path_delay min -to [get_pins [lrange $ends 0 4]] -group_path_count 5 -endpoint_path_count 1 \
  {*}$options -format full_clock_expanded -fields {slew cap} -digits 1 > $out/$name.rpt
puts "written $out/$name.txt and $out/$name.rpt"
