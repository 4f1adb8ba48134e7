source flow/partition/settings.tcl

# Opens a stage's database with the slow corner and the flow's constraints.
proc open_stage {odb sdc_files} {
  global libs platform threads dont_use min_routing_layer max_routing_layer
  read_db $odb
  foreach lib $libs(SS) { read_liberty $lib }
  foreach sdc $sdc_files { read_sdc $sdc }
  source $platform/setRC.tcl
  set_thread_count $threads
  set_dont_use $dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Opens a stage's database behind the clock tree in both modes, each at the slow and the fast corner,
# with the sign-off constraints. Scenes are named MODE_CORNER. The scenes must stand before the
# constraints are read, since the port delays then count from the registers' mean clock arrival in
# each of them.
proc open_modes {odb} {
  global libs platform threads dont_use min_routing_layer max_routing_layer mode_sdc clock_wire_layer
  read_db $odb
  foreach corner {SS FF} {
    foreach lib $libs($corner) { read_liberty $lib }
  }
  foreach mode {func shift} { set_mode $mode }
  foreach mode {func shift} {
    foreach corner {SS FF} {
      define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
    }
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set ::clock_tree_built 1
  foreach mode {func shift} {
    foreach sdc $mode_sdc($mode) { read_sdc -mode $mode $sdc }
  }
  set_thread_count $threads
  set_dont_use $dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Worst setup and hold slack and failing endpoints of every scene, one line each.
proc report_scenes {} {
  foreach scene {func_SS func_FF shift_SS shift_FF} {
    puts [format "%-9s setup %8.1f ps hold %8.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  report_tns -digits 1
}

# The cells' share of the rows left free by the RAMs and their halos, plus a margin for the buffers
# that repair will add.
proc placement_density {} {
  global density_margin
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $micron / $micron}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set density [expr {min(0.9, $cell_area / $row_area + $density_margin)}]
  puts [format "cells %.1f um2 in rows of %.1f um2, target density %.3f" $cell_area $row_area $density]
  return $density
}
