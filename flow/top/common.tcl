source flow/top/settings.tcl

# Opens a stage's database with the slow corner, the partition's slow view and the functional
# constraints.
proc open_stage {odb} {
  global slow_libs partition_slow_lib sdc_func platform threads dont_use min_routing_layer max_routing_layer
  set_thread_count $threads
  read_db $odb
  foreach lib $slow_libs { read_liberty $lib }
  read_liberty $partition_slow_lib
  read_sdc $sdc_func

  # The flow leaves the test controls free, so that test_mode and scan_en get port buffers and trees
  # and the shift paths are repaired too. Sign-off fixes them in each mode. Both are static in use, so
  # their own paths into the fabric clock's registers are not timed here.
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_false_path -from [get_ports {test_mode scan_en}]
  source $platform/setRC.tcl
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells $::hold_cells]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc database_units {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The partitions by their index, which is the egress port group that each one drives.
proc partitions {} {
  global partition_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    # The pin's net reaches its port straight, or through the port's buffer and the buffers that
    # timing repair puts in once they are in.
    set nets [list [[$inst findITerm "eg_valid\[0\]"] getNet]]
    set index ""
    for {set depth 0} {$depth < 8 && $index eq ""} {incr depth} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[regexp {^eg_valid\[([0-9]+)\]$} [$bterm getName] -> port]} { set index [expr {$port / 4}] }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[[$load getMaster] isBlock]} continue
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
      set nets $next
    }
    if {$index eq ""} { error "[$inst getName] drives no eg_valid port" }
    dict set found $index $inst
  }
  if {[dict size $found] != 8} { error "found [dict size $found] partitions, not 8" }
  return [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
}

# Opens a stage's database (or DEF) behind the clock tree in both modes, each at the slow and the fast corner,
# with the sign-off constraints and each corner's partition view. Scenes are named MODE_CORNER. The
# scenes stand before the constraints are read, so that port delays count from the registers' mean
# clock arrival in each of them.
proc open_modes {odb {modes {func shift}}} {
  global libs partition_libs platform threads dont_use min_routing_layer max_routing_layer mode_sdc \
    clock_wire_layer mesh_resistance tech_lef cell_lefs partition_lef
  set_thread_count $threads
  if {[file extension $odb] eq ".def"} {
    # A DEF, for OpenROAD, which reads no database of the place-and-route tool.
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $partition_lef
    read_def $odb
  } else {
    read_db $odb
  }
  foreach corner {SS FF} {
    foreach lib [concat $libs($corner) $partition_libs($corner)] { read_liberty $lib }
  }
  foreach mode $modes { set_mode $mode }
  set ::open_scenes {}
  foreach mode $modes {
    foreach corner {SS FF} {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $libs($corner) $partition_libs($corner)]
      lappend ::open_scenes ${mode}_$corner
    }
  }
  source $platform/setRC.tcl
  foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
  }
  set_wire_rc -clock -layer $clock_wire_layer
  set ::clock_tree_built 1
  foreach mode $modes { read_sdc -mode $mode $mode_sdc($mode) }
  set_dont_use $dont_use
  unset_dont_use [get_lib_cells $::hold_cells]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Worst setup and hold slack of every scene, one line each.
proc report_scenes {} {
  foreach scene $::open_scenes {
    puts [format "%-9s setup %8.1f ps hold %8.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  report_tns -digits 1
}

# Mean of the partition's shortest and longest clock tree path at the first table entry of a view.
proc partition_clock_latency {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0} { error "$lib has no $kind" }
    set start [string first "values(\"" $text $start]
    lappend values [lindex [split [string range $text [expr {$start + 8}] [expr {$start + 40}]] ",\""] 0]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc average {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  expr {$sum / [llength $values]}
}

# Arrival groups of clk: the registers on each leaf net by that net's name, and each partition's
# registers by partition:PIN. The TAP's registers are on tck and stay out.
proc clock_groups {internal_latency} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    if {[string match u_tap.* [get_full_name $inst]]} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  foreach inst [get_cells -filter "ref_name == mcx_partition"] {
    set pin [get_pins [get_full_name $inst]/clk]
    dict lappend groups partition:[get_full_name $pin] [expr {[get_property $pin arrival_max_rise] + $internal_latency}]
  }
  return $groups
}

# The pin that a balance buffer goes ahead of: a partition's clk pin, the clock pin of a clock gate,
# or the input of the leaf's buffer.
proc group_input {key} {
  if {[string match partition:* $key]} { return [get_pins [string range $key 10 end]] }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $key] -filter "direction == output"]]
  if {[string match ICG* [get_property $driver ref_name]]} { return [get_pins [get_full_name $driver]/CLK] }
  return [lindex [get_pins -of_objects $driver -filter "direction == input"] 0]
}
