source flow/top/common.tcl
open_modes $build/12_eco.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes

# LAST HOLD ENDS
# The routed repair leaves a few ends short of hold (RSZ-0064): in run top-04 the partitions'
# egress ready inputs, by up to 30 ps at SS and 15 ps at FF. Each such end gets delay buffers right
# ahead of its pin, one for every step that it misses by in the worst scene, as far as its setup
# slack at SS allows.
set steps {func_SS 25.0 shift_SS 25.0 func_FF 10.0 shift_FF 10.0}
set ends [dict create]
dict for {scene step} $steps {
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set count [expr {int(ceil(-[get_property $path slack] / $step))}]
    if {![dict exists $ends $pin] || [dict get $ends $pin] < $count} { dict set ends $pin $count }
  }
}
puts "[dict size $ends] ends short of hold"

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

set serial 0
set touched {}
dict for {pin count} $ends {
  set setup_slack [get_property [get_pins $pin] slack_max]
  set allowed [expr {max(0, int(floor(($setup_slack - $hold_eco_setup_reserve) / $hold_eco_cell_delay)))}]
  if {$allowed < $count} {
    puts [format "%s: %d buffers wanted, %d fit in %.1f ps of setup slack" $pin $count $allowed $setup_slack]
    set count $allowed
  }
  for {set index 0} {$index < $count} {incr index} {
    set net [get_nets -of_objects [get_pins $pin]]
    lappend touched [get_full_name $net]
    incr serial
    insert_buffer -net [get_full_name $net] -load_pins [get_pins $pin] -buffer_cell $hold_eco_cell \
      -buffer_name hold_eco_$serial -net_name hold_eco_net_$serial
  }
}
puts "$serial delay buffers"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ROUTE AGAIN
# The nets that lost a load to a new buffer are routed afresh, the new nets for the first time.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
filler_placement [concat $decap_cells $filler_cells]
global_connect
detailed_route -output_drc $build/13_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes

write_db $build/13_hold_eco.odb
