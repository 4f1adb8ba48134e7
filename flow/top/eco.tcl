# Procedures of the ECOs on the routed database: the clock trims and the routing of what they add.

# Worst setup slack of a partition on each side, in ps at func SS: into its data inputs, which a
# later partition clock helps, and out of its outputs into the top, which an earlier one helps. Then
# the worst hold slack on each side at SS and FF, which the same moves take from in turn.
proc partition_side_slacks {inst} {
  set name [get_full_name $inst]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} $port]} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set into [worst_slack_of max func_SS -to $inputs]
  set out [worst_slack_of max func_SS -through $outputs]
  set out_hold [expr {min([worst_slack_of min func_SS -through $outputs], [worst_slack_of min func_FF -through $outputs])}]
  set into_hold [expr {min([worst_slack_of min func_SS -to $inputs], [worst_slack_of min func_FF -to $inputs])}]
  list $into $out $out_hold $into_hold
}

# Worst slack in ps of the paths that the arguments select, in one scene.
proc worst_slack_of {delay scene args} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The balance buffers ahead of a partition's clk pin, nearest the pin first.
proc balance_chain {inst} {
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Opens an ECO: the fillers come out, global routing follows the edits, and every placed cell is
# locked, so that only new cells move in the detailed placement that ends it. Only these cells are
# placed again afterwards: the taps stay locked, or a later legalization moves them out of their
# rows' ends (431 of them in one build, which left 172 n-wells without a tap).
proc begin_eco {} {
  global eco_locked
  remove_fillers
  global_route -start_incremental
  set eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend eco_locked $inst
  }
}

# Places the new cells, routes afresh the nets that lost a load to a new buffer and the new nets,
# puts the fillers back and extracts.
proc finish_eco {touched report} {
  global decap_cells filler_cells min_routing_layer max_routing_layer platform
  set block [ord::get_db_block]
  global eco_locked
  detailed_placement
  foreach inst $eco_locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Worst setup slack at a cell's outputs and worst slew on their nets; slack is "" where the cell
# drives nothing, or a pin is on the clock network or untimed.
proc recovery_read {inst} {
  set slack ""
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || [llength [get_property $pin clocks]]} { return [list "" 0] }
    set value [get_property $pin slack_max]
    if {$value eq "" || $value > 1e20} { return [list "" 0] }
    set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      set value [get_property $load slew_max]
      if {$value ne ""} { set slew [expr {max($slew, $value)}] }
    }
  }
  list $slack $slew
}

# Takes each cell of one flavour with the goal's slack to the other flavour, then takes back the
# swaps under the floor or over the slew bound until none is left; returns the number kept.
proc flavour_recover {from to goal floor slew_bound} {
  set db [ord::get_db]
  set swapped [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp "^(\\w+)_ASAP7_75t_${from}\$" [$master getName] -> cell]} continue
    set target [$db findMaster ${cell}_ASAP7_75t_$to]
    if {$target eq "NULL"} continue
    lassign [recovery_read $inst] slack
    if {$slack eq "" || $slack < $goal} continue
    dict set swapped [$inst getName] [list $inst $master $target]
  }
  dict for {name entry} $swapped {
    lassign $entry inst master target
    $inst swapMaster $target
  }
  set candidates [dict size $swapped]
  for {set round 0} {$round < 32} {incr round} {
    set back {}
    dict for {name entry} $swapped {
      lassign [recovery_read [lindex $entry 0]] slack slew
      if {$slack eq "" || $slack < $floor || $slew > $slew_bound} { lappend back $name }
    }
    puts [format "flavour recovery %s to %s, round %d: %d swapped, %d back" $from $to $round [dict size $swapped] [llength $back]]
    if {![llength $back]} break
    foreach name $back {
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
    }
  }
  if {[llength $back]} { error "flavour recovery $from to $to did not settle in 32 rounds" }
  puts [format "flavour recovery %s to %s: %d of %d candidates kept" $from $to [dict size $swapped] $candidates]
  return [dict size $swapped]
}

# Cells of each flavour, without taps, fillers and decaps.
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      dict incr counts $flavour
    }
  }
  return $counts
}
