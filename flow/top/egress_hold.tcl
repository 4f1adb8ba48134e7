# Hold on a sample of the egress outputs, path by path with the clocks expanded, so that one read can
# be set against another term by term (run top-14).
#   EGRESS_READ=stage  a stage's database as the repair of that stage saw it: EGRESS_STAGE names the
#                      stage's input (8_cts for the tree's repair, 9_cts_repair for the repair on
#                      global routes), whose global routes are estimated as that stage estimates them
#   EGRESS_READ=final  the final DEF with the extraction and the single corner of final timing
# EGRESS_OUT is the folder of the reports.
set read $::env(EGRESS_READ)
set out $::env(EGRESS_OUT)
file mkdir $out

# Bits 0, 300 and valid[0] of each partition's first port, or with EGRESS_ALL=1 every egress output.
set all_ports [expr {[info exists ::env(EGRESS_ALL)] && $::env(EGRESS_ALL)}]
set ports {}
for {set partition 0} {$partition < 8} {incr partition} {
  foreach bit {0 300} { lappend ports "eg_data\[[expr {$partition * 576 + $bit}]\]" }
  lappend ports "eg_valid\[[expr {$partition * 4}]\]"
}

if {$read eq "stage"} {
  source flow/top/common.tcl
  set stage $::env(EGRESS_STAGE)
  # EGRESS_DEF=1 reads the stage's DEF, in OpenROAD.
  set def [expr {[info exists ::env(EGRESS_DEF)] && $::env(EGRESS_DEF)}]
  open_modes $build/$stage.[expr {$def ? "def" : "odb"}] [expr {$def ? "func" : "func shift"}]
  if {$stage eq "8_cts"} {
    set_opt_config -keep_port_buffers 1
    repair_design -case_ports
  }
  # EGRESS_ESTIMATE=placement estimates the wires on Steiner trees in place of global routes.
  if {[info exists ::env(EGRESS_ESTIMATE)] && $::env(EGRESS_ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
    append stage _placement
  } else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route -allow_congestion {*}[expr {$def ? "-critical_nets_percentage 0" : ""}]
    estimate_parasitics -global_routing
  }
  set scene_options {-scenes func_FF}
  set name $stage[expr {$def ? "_def" : ""}]
} elseif {$read eq "final"} {
  set level top
  source flow/top/settings.tcl
  set_thread_count $threads
  foreach lib $libs(FF) { read_liberty $lib }
  read_liberty $partition_libs(FF)
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $partition_lef
  read_def $build/final/$top.def
  set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/FF.spef
  read_spef $out/FF.spef
  set ::clock_tree_built 1
  foreach sdc $mode_sdc(func) { read_sdc $sdc }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $out/FF.spef
  set scene_options {}
  set name final
} else {
  error "EGRESS_READ is stage or final, not $read"
}

set_cmd_units -time ps
if {$all_ports} {
  set ports [lmap port [get_ports {eg_data[*] eg_valid[*]}] { get_full_name $port }]
  set name ${name}_all
}
puts "reference: [at_mean_arrival clk]"
set file [open $out/$name.txt w]
puts $file "read $name"
puts $file "port hold_slack_ps"
foreach port $ports {
  set path [lindex [find_timing_paths -path_delay min -to [get_ports $port] {*}$scene_options] 0]
  puts $file [format "%s %.1f" $port [get_property $path slack]]
}
close $file
report_checks -path_delay min -to [get_ports $ports] -group_path_count [llength $ports] -endpoint_path_count 1 \
  {*}$scene_options -format full_clock_expanded -fields {slew cap} -digits 1 > $out/$name.rpt
puts "written $out/$name.txt and $out/$name.rpt"
