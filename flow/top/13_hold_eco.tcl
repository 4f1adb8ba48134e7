source flow/top/common.tcl
source flow/top/eco.tcl
source tools/hooks/routed_repair.tcl
open_modes $build/12_eco.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes

# CLOCK LEAF SLEW
# Sign-off holds the register clock pins to 60 ps at TT. The tree builder sizes leaf buffers as small
# as BUFx3 for ten registers: on the routed layout of run top-10's flow three of them gave 60.1 to
# 71.5 ps at TT, and 87 to 95 ps at SS, while no leaf under 83 ps at SS went over 60 ps at TT. Each
# leaf buffer whose registers see over the goal at SS takes its SLVT flavour, which has the same
# outline and pins. The SLVT BUFx4 of 95 ps at SS still gave 61.5 ps at TT, so a leaf over the
# resize goal also takes the next drive, which the ECO places and routes again. The hold repair
# below takes in the few ps by which their registers move.
set leaf_slew_goal 75.0
set leaf_resize_goal 85.0
set leaf_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set db [ord::get_db]
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $leaf_slew_goal} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict set leaves [get_full_name $driver] $slew
}
set swapped 0
set resized {}
begin_eco
dict for {name slew} $leaves {
  set inst [[ord::get_db_block] findInst $name]
  if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> cell flavour]} continue
  set size $cell
  set index [lsearch -exact $leaf_sizes $cell]
  if {$slew > $leaf_resize_goal && $index >= 0 && $index < [llength $leaf_sizes] - 1} {
    set size [lindex $leaf_sizes [expr {$index + 1}]]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend resized [[$iterm getNet] getName] }
    }
  }
  if {$size eq $cell && $flavour eq "SL"} continue
  $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
  puts [format "leaf slew %s: %.1f ps at SS, %s_ASAP7_75t_%s to %s_ASAP7_75t_SL" $name $slew $cell $flavour $size]
  incr swapped
}
finish_eco $resized $build/13_leaf_route_drc.rpt
puts "leaf slew: $swapped leaf buffers swapped, [llength [lsort -unique $resized]] nets routed again"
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
set clock_delay_hold_reserve 10  ;# ps of hold slack that a delayed partition keeps on its inputs; at 12, partition 0 missed
                              ;# its one buffer by 0.4 ps with -14.3 ps of setup into it (run top-10), and the hold repair below
                              ;# takes any input under its margin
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
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] missed
  global_connect
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_scenes
}


# LAST HOLD ENDS
# The routed repair leaves a few ends short of hold (RSZ-0064): in run top-04 the partitions'
# egress ready inputs, by up to 30 ps at SS and 15 ps at FF, and one scan input by 0.02 ps at FF
# at sign-off, which the flow's extraction had read as met. Each end within the margin of a miss
# gets delay buffers, one for every step that it falls short by in the worst scene, as many as the
# setup slack at SS allows. They go ahead of the input pin nearest the start of its shortest path
# that has setup slack for one: u_ahb_slave.legal_q, 55 ps short at FF from ahb_haddr[1] through an
# OR5, had 13 ps of setup at its D pin, where its long paths end, but 168 ps at the OR5's input on
# the short one (run top-09). Buffers on pins near the end, which the address bits share, took the
# long paths' setup. Each branch so mended gives the end its next shortest path, so the ends are
# taken again, round by round, until none is short or none can take a buffer.
set steps {func_SS 25.0 shift_SS 25.0 func_FF 10.0 shift_FF 10.0}
set hold_eco_rounds 64

# Ends within the margin of a miss: for each, the buffers wanted and its worst path.
proc hold_short_ends {steps margin} {
  set ends [dict create]
  dict for {scene step} $steps {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set pin [get_full_name [get_property $path endpoint]]
      set count [expr {int(ceil(($margin - [get_property $path slack]) / $step))}]
      if {![dict exists $ends $pin] || [lindex [dict get $ends $pin] 0] < $count} {
        dict set ends $pin [list $count $path]
      }
    }
  }
  return $ends
}

# The input pins of a path's data, from its start to its end: the start, a port or a register's
# clock pin, is left out.
proc path_input_pins {path} {
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
    lappend pins $pin
  }
  return $pins
}

begin_eco
set touched {}
set hold_buffers 0
set given_up {}
for {set round 0} {$round < $hold_eco_rounds} {incr round} {
  set ends [hold_short_ends $steps $hold_eco_margin]
  foreach pin $given_up { dict unset ends $pin }
  puts "round $round: [dict size $ends] ends short of hold"
  if {![dict size $ends]} break
  set inserted 0
  dict for {end wanted} $ends {
    lassign $wanted count path
    # The pin nearest the start with setup slack for a buffer.
    set best ""
    set best_allowed 0
    foreach pin [path_input_pins $path] {
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack eq ""} continue
      set allowed [expr {max(0, int(floor(($setup_slack - $hold_eco_setup_reserve) / $hold_eco_cell_delay)))}]
      if {$allowed > 0} {
        set best $pin
        set best_allowed $allowed
        break
      }
    }
    if {$best_allowed < $count} {
      puts [format "%s: %d buffers wanted, %d fit in the setup slack of its shortest path" $end $count $best_allowed]
      set count $best_allowed
    }
    if {$count == 0} {
      lappend given_up $end
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set net [get_nets -of_objects $best]
      lappend touched [get_full_name $net]
      incr serial
      insert_buffer -net [get_full_name $net] -load_pins $best -buffer_cell $hold_eco_cell \
        -buffer_name hold_eco_$serial -net_name hold_eco_net_$serial
      incr hold_buffers
      incr inserted
    }
    puts [format "%s: %d buffers ahead of %s" $end $count [get_full_name $best]]
  }
  if {!$inserted} break
}
puts "$hold_buffers hold delay buffers"

finish_eco $touched $build/13_route_drc.rpt
report_scenes

# LAST TRIMS BY FLAVOUR
# Sign-off read the partitions' port paths 1 to 3 ps worse than this stage's extraction (run top-10:
# -2.3 ps on two done_slot outputs and one eg_ready input, which the flow read as met and at -1.7
# ps). A flavour has the outline and pins of its cell, so none of these swaps changes a wire.
# First each partition's clock: the delay and balance buffers ahead of its clk pin step to a slower
# flavour while its inputs are the tighter side, or to a faster one while its outputs are, as long
# as the tighter side gains and hold into and out of it keeps the hold ECO's margin (or what it had).
# Then each end under the goal at func SS has the cells of its worst path, from the end back, step to
# a faster flavour while the end gains and hold through the cell keeps the trim's hold floor.
set flavour_hold_floor 4.0  ;# ps of hold through a swapped cell that the path trim keeps, where it had more; at the
                           ;# hold ECO's margin the trim left eg_ready[17] into u_partition4 at -2.3 ps of setup with
                           ;# 8.1 ps of hold at FF, which its one hold buffer held (run top-14)
set flavour_setup_goal 16.0  ;# at 5 ps, sign-off read a long done_slot path that the flow had left over 5 ps at -3.8 ps;
                            ;# at 10 ps, with hold repaired on placement estimates, one eg_ready input at -2.2 ps (run top-14)

# The next flavour of a cell in a direction, or "" where there is none.
proc flavour_next {master direction} {
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> cell flavour]} { return "" }
  set order [expr {$direction eq "faster" ? {R L SL} : {SL L R}}]
  set index [lsearch -exact $order $flavour]
  if {$index == [llength $order] - 1} { return "" }
  return ${cell}_ASAP7_75t_[lindex $order [expr {$index + 1}]]
}

# The delay and balance buffers ahead of a partition's clk pin, nearest the pin first.
proc clock_chain {inst} {
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^clock_(balance|delay)_} [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc worst_hold_through {pin} {
  set worst 1e6
  foreach scene {func_SS func_FF shift_FF} {
    set worst [expr {min($worst, [worst_slack_of min $scene -through $pin])}]
  }
  return $worst
}

# Steps the cells of each worst path under the goal at func SS to a faster flavour, from the end back;
# returns the number of cells swapped.
proc trim_paths_by_flavour {goal} {
  global partition_master flavour_hold_floor
  set db [ord::get_db]
  set swaps 0
  foreach path [find_timing_paths -path_delay max -scene func_SS -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $goal] {
    set end [get_property $path endpoint]
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq $partition_master} continue
      lappend drivers [list [get_full_name $cell] $pin]
    }
    foreach pair [lreverse $drivers] {
      lassign $pair name pin
      set slack [worst_slack_of max func_SS -to $end]
      if {$slack >= $goal} break
      set inst [[ord::get_db_block] findInst $name]
      set master [$inst getMaster]
      set next [flavour_next [$master getName] faster]
      if {$next eq ""} continue
      set hold_before [worst_hold_through $pin]
      $inst swapMaster [$db findMaster $next]
      if {[worst_slack_of max func_SS -to $end] <= $slack + 0.05 || [worst_hold_through $pin] < min($hold_before, $flavour_hold_floor)} {
        $inst swapMaster $master
      } else {
        incr swaps
      }
    }
  }
  return $swaps
}

puts "flavour: [trim_paths_by_flavour $flavour_setup_goal] cells on paths under $flavour_setup_goal ps swapped"
set db [ord::get_db]
foreach inst [partitions] {
  set sta_inst [get_cells [$inst getName]]
  lassign [partition_side_slacks $sta_inst] into out out_hold into_hold
  set start [format "into %.1f ps, out %.1f ps" $into $out]
  set moves 0
  for {set step 0} {$step < 8} {incr step} {
    set direction [expr {$into < $out ? "slower" : "faster"}]
    set moved 0
    foreach buffer [clock_chain $inst] {
      set master [$buffer getMaster]
      set next [flavour_next [$master getName] $direction]
      if {$next eq ""} continue
      $buffer swapMaster [$db findMaster $next]
      lassign [partition_side_slacks $sta_inst] new_into new_out new_out_hold new_into_hold
      if {min($new_into, $new_out) > min($into, $out) + 0.05
          && $new_out_hold >= min($out_hold, $hold_eco_margin) && $new_into_hold >= min($into_hold, $hold_eco_margin)} {
        lassign [list $new_into $new_out $new_out_hold $new_into_hold] into out out_hold into_hold
        incr moves
        set moved 1
        break
      }
      $buffer swapMaster $master
    }
    if {!$moved} break
  }
  puts [format "flavour clock %s: %s; %d swaps; into %.1f ps, out %.1f ps" [$inst getName] $start $moves $into $out]
}
puts "flavour: [trim_paths_by_flavour $flavour_setup_goal] cells on paths under $flavour_setup_goal ps swapped"

# TEST CONTROL TREES
# Both sign-off modes hold scan_en and test_mode by case analysis, so no path through their trees is
# timed, but every pin is held to the slew limit. The repairs size some of the trees' buffers down
# to the kit's delay cells, which in run top-15 left 47 scan-enable pins at up to 0.43 ns at SS
# against the 0.32 ns limit. Each delay cell on these trees becomes a BUFx2 of its flavour, and the
# ECO places and routes it again.
set control_buffers 0
set touched {}
begin_eco
foreach port {scan_en test_mode} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> cell flavour]} continue
      set out [$inst findITerm Y]
      if {[$out getNet] eq "NULL"} continue
      lappend nets [$out getNet]
      if {![string match HB* $cell]} continue
      $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$flavour]
      $inst setPlacementStatus PLACED
      lappend touched [$net getName] [[$out getNet] getName]
      incr control_buffers
    }
  }
}
finish_eco $touched $build/13_control_route_drc.rpt
puts "test control trees: $control_buffers delay cells made buffers"

report_scenes

# FLAVOUR RECOVERY
# The requirements give the switch's leakage a budget of SLVT cells, at most a quarter of them. The
# routed repair sharpens the edges of nets into and over the partitions by faster flavours, which no
# limit asks for: in run top-15 it took all 4,620 egress port buffers to SLVT, each with some 160 ps of
# setup slack. Here every SLVT cell outside the clock network whose worst setup slack, in both modes,
# is at least the recovery goal takes the LVT flavour, and then every such LVT cell the RVT one. A
# swapped cell whose paths then fall under the recovery floor, or whose output net goes over the slew
# bound at SS, takes its flavour back, round by round, until none is left under them. A slower
# flavour only adds delay to data, which hold gains from; cells that no mode times stay as they are.
set recovery_goal 50.0   ;# ps of setup slack at a cell's outputs before it is swapped
set recovery_floor 40.0  ;# ps of setup slack that a swapped cell's paths keep
set recovery_slew 150.0  ;# ps at SS on each pin of a swapped cell's output nets, under half the data pins' limit
puts "flavours before the recovery: [flavour_counts]"
flavour_recover SL L $recovery_goal $recovery_floor $recovery_slew
flavour_recover L R $recovery_goal $recovery_floor $recovery_slew
puts "flavours after the recovery: [flavour_counts]"

report_scenes

write_db $build/13_hold_eco.odb
