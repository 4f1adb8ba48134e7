source flow/top/common.tcl
set corner [string toupper $::env(REPORT_CORNER)]
set odb $::env(REPORT_DB)

# One corner alone in the session, as sign-off reads it, on the functional constraints: a final
# layout with its own parasitics, a routed one extracted as sign-off extracts it, any other on global
# routes. Sign-off's extraction and timer are OpenROAD's, so routed layouts are read there, from DEF.
set_thread_count $threads
if {[string match *.def $odb]} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $partition_lef
  read_def $odb
} else {
  read_db $odb
}
foreach lib [concat $libs($corner) $partition_libs($corner)] { read_liberty $lib }
set ::clock_tree_built 1

# The parasitics go in ahead of the constraints, and again after them, so that the port delays count
# from the registers' mean arrival on these wires, as sign-off reads them.
set spef ""
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set spef $::env(REPORT_SPEF)
} elseif {[info exists ::env(REPORT_EXTRACT)] && $::env(REPORT_EXTRACT)} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set out [expr {[info exists ::env(REPORT_OUT)] ? $::env(REPORT_OUT) : [file dirname $odb]}]
  file mkdir $out
  set spef $out/clock_report_$corner.spef
  write_spef $spef
}
if {$spef ne ""} {
  read_spef $spef
  read_sdc $mode_sdc(func)
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc $mode_sdc(func)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc spread {values} {
  set values [lsort -real $values]
  set mean [average $values]
  format "%7.1f %7.1f %7.1f %5d" [lindex $values 0] $mean [lindex $values end] [llength $values]
}

proc worst {pins property} {
  set result 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $result} { set result $slack }
  }
  if {$result == 1e9} { return "    -" }
  format "%7.1f" $result
}

# CLOCK ARRIVALS
# Partition registers are counted at the clk pin plus the mean of the view's clock tree paths.
set internal [partition_clock_latency $partition_libs($corner)]
puts [format "corner %s: partition clock tree path %.1f ps" $corner $internal]
puts "group                            first    mean    last count"
set head {}
set spine {}
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places [string map {\\ ""} [$inst getName]] [microns [lindex [$inst getLocation] 0]]
}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {![string match *DFF* $master] && ![string match SDF* $master]} continue
  if {[string match u_tap.* [get_full_name $inst]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set x [dict get $places [string map {\\ ""} [get_full_name $inst]]]
  if {$x < $head_width} { lappend head $arrival } else { lappend spine $arrival }
}
puts "head registers                 [spread $head]"
puts "spine registers                [spread $spine]"
puts "all top registers              [spread [concat $head $spine]]"
set partition_arrivals {}
foreach inst [partitions] {
  set name [$inst getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  lappend partition_arrivals $arrival
  puts [format "%-12s clk pin %7.1f registers %7.1f" $name $arrival [expr {$arrival + $internal}]]
}
puts "partition clk pins             [spread $partition_arrivals]"

# PORT WINDOWS
# Worst setup and hold slack through each partition's port groups, and at the head's ports.
puts "window                           setup    hold"
foreach inst [partitions] index {0 1 2 3 4 5 6 7} {
  set name [$inst getName]
  set first [expr {$index * 4}]
  set last [expr {$first + 3}]
  set outputs {}
  for {set port $first} {$port <= $last} {incr port} {
    lappend outputs {*}[get_ports "eg_valid\[$port\]"]
    for {set bit [expr {$port * 144}]} {$bit < ($port + 1) * 144} {incr bit} {
      lappend outputs {*}[get_ports "eg_data\[$bit\]"]
    }
  }
  foreach {label pins} [list \
      "$name outer in" [get_pins "$name/eg_ready* $name/rel_*"] \
      "$name outer out" $outputs \
      "$name spine in" [get_pins "$name/bc_* $name/cfg_valid $name/cfg_write $name/cfg_addr* $name/cfg_wdata* $name/bist_start"] \
      "$name spine out" [get_pins "$name/bc_hold $name/done_* $name/cfg_ack $name/cfg_rdata* $name/bist_done $name/bist_fail $name/err"]] {
    puts [format "%-30s %s %s" $label [worst $pins slack_max] [worst $pins slack_min]]
  }
}
foreach {label pattern direction} {"head in_* inputs" in_* input "head ahb_* inputs" ahb_* input "head outputs" {in_* free_* ahb_*} output} {
  # Unread inputs (burst type, protection) time nothing and are left out.
  set ports {}
  foreach port [get_ports $pattern -filter "direction == $direction"] {
    if {$direction eq "output" || [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]]} {
      lappend ports $port
    }
  }
  puts [format "%-30s %s %s" $label [worst $ports slack_max] [worst $ports slack_min]]
}
puts [format "design                         %7.1f %7.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
