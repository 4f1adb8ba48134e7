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
    set net [[$inst findITerm "eg_valid\[0\]"] getNet]
    set index ""
    foreach bterm [$net getBTerms] {
      regexp {^eg_valid\[([0-9]+)\]$} [$bterm getName] -> port
      set index [expr {$port / 4}]
    }
    if {$index eq ""} { error "[$inst getName] drives no eg_valid port" }
    dict set found $index $inst
  }
  if {[dict size $found] != 8} { error "found [dict size $found] partitions, not 8" }
  return [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
}
