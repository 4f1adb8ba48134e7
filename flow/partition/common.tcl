source flow/partition/settings.tcl

# Opens a stage's database with the slow corner and the flow's constraints.
proc open_stage {odb sdc_files} {
  global slow_libs ram_masters platform threads dont_use min_routing_layer max_routing_layer
  read_db $odb
  foreach lib $slow_libs { read_liberty $lib }
  foreach master $ram_masters { read_liberty $platform/lib/NLDM/$master.lib }
  foreach sdc $sdc_files { read_sdc $sdc }
  source $platform/setRC.tcl
  set_thread_count $threads
  set_dont_use $dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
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
