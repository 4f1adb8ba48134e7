source flow/top/common.tcl
source flow/top/eco.tcl
source tools/hooks/routed_repair.tcl
open_modes $build/12_eco.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes

# PARTITION CLOCK DELAY
# The trim of the routed repair stage can only make a late clock earlier. Where a partition's inputs
# are the tighter side after that repair and its outputs have room, as at the partitions next to the
# head (eg_ready from the top's ports), its clk pin gets delay buffers right ahead of it: enough for
# half the difference of the two sides, as far as hold allows at each corner, with the delay reserve
# left, on the inputs whose setup slack could not pay for a hold buffer. Made ahead of that repair,
# the same delays moved hold onto the port registers of the head, where the repair could not mend it
# without losing setup.
set clock_delay_cell_delay_fast 11  ;# ps of a balance buffer at FF
set clock_delay_hold_reserve 12  ;# ps of hold slack that a delayed partition keeps on its inputs
set clock_delay_setup_bound 60  ;# ps of setup slack under which an input takes no hold buffer
set serial 0
set touched {}
begin_eco
foreach inst [partitions] {
  set sta_inst [get_cells [$inst getName]]
  lassign [partition_side_slacks $sta_inst] into out out_hold into_hold
  set count 0
  if {$into < $out - $clock_trim_step && $into < $clock_trim_goal} {
    set count [expr {int(round(($out - $into) / 2.0 / $clock_delay_cell_delay))}]
    set tight {}
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $clock_delay_setup_bound} { lappend tight $pin }
    }
    foreach {scene delay} [list func_SS $clock_delay_cell_delay func_FF $clock_delay_cell_delay_fast] {
      set hold [expr {[llength $tight] ? [worst_slack_of min $scene -to $tight] : 1e6}]
      set allowed [expr {max(0, int(floor(($hold - $clock_delay_hold_reserve) / $delay)))}]
      set count [expr {min($count, $allowed)}]
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set pin [get_pins [$inst getName]/clk]
    set net [get_nets -of_objects $pin]
    lappend touched [get_full_name $net]
    incr serial
    insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell $balance_cell \
      -buffer_name clock_delay_$serial -net_name clock_delay_net_$serial
  }
  lassign [partition_side_slacks $sta_inst] new_into new_out
  puts [format "clock delay %s: into %.1f ps, out %.1f ps, hold into %.1f ps, hold out %.1f ps; %d buffers; into %.1f ps, out %.1f ps" \
    [$inst getName] $into $out $into_hold $out_hold $count $new_into $new_out]
}
puts "clock delay: $serial buffers"
finish_eco $touched $build/13_clock_route_drc.rpt
report_scenes

# REPAIR AFTER THE DELAYS
# The paths that the worst ends had hidden from the routed repair are repaired now.
if {$serial} {
  set_opt_config -keep_port_buffers 1
  repair_on_routes $routed_hold_margin {-case_ports -slew_margin 2} [list -ext_model_file $platform/rcx_patterns.rules] \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
  global_connect
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_scenes
}


# LAST HOLD ENDS
# The routed repair leaves a few ends short of hold (RSZ-0064): in run top-04 the partitions'
# egress ready inputs, by up to 30 ps at SS and 15 ps at FF, and one scan input by 0.02 ps at FF
# at sign-off, which the flow's extraction had read as met. Each end within the margin of a miss
# gets delay buffers right ahead of its pin, one for every step that it falls short by in the worst
# scene, as far as its setup slack at SS allows.
set steps {func_SS 25.0 shift_SS 25.0 func_FF 10.0 shift_FF 10.0}
set ends [dict create]
dict for {scene step} $steps {
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_eco_margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set count [expr {int(ceil(($hold_eco_margin - [get_property $path slack]) / $step))}]
    if {![dict exists $ends $pin] || [dict get $ends $pin] < $count} { dict set ends $pin $count }
  }
}
puts "[dict size $ends] ends short of hold"

begin_eco
set touched {}
set hold_buffers 0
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
    incr hold_buffers
  }
}
puts "$hold_buffers hold delay buffers"

finish_eco $touched $build/13_route_drc.rpt
report_scenes

write_db $build/13_hold_eco.odb
