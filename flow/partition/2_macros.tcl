source flow/partition/settings.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set die_top [expr {[[$block getDieArea] yMax] / double($micron)}]

proc on_grid {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# OVERLAY RAM
# Centred in the queue row, about 5 um below the outer edge and clear of the spine band.
set overlays [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_overlay_master} continue
  set inst
}]
if {[llength $overlays] != 1} { error "expected one $ram_overlay_master, found [llength $overlays]" }
set overlay [lindex $overlays 0]
set overlay_width [expr {[[$overlay getMaster] getWidth] / double($micron)}]
set overlay_height [expr {[[$overlay getMaster] getHeight] / double($micron)}]
set overlay_x [on_grid [expr {($core_left + $core_right - $overlay_width) / 2}] $core_left 0.054]
set overlay_y [expr {$die_top - $overlay_inset - $overlay_height}]
if {$overlay_y < $band_height} {
  set overlay_y $band_height
}
set overlay_y [expr {$core_bottom + ceil(($overlay_y - $core_bottom) / 0.27) * 0.27}]
if {$overlay_y + $overlay_height > $die_top - $core_margin} {
  error "the overlay RAM does not fit between the spine band and the outer edge"
}
# place_macro moves each RAM by up to one M4 pitch off the row so that its pins, all on M4 at the
# west or east edge, lie on the M4 tracks. The router finds no access to pins between tracks.
place_macro -macro_name [$overlay getName] -location [list $overlay_x $overlay_y] \
  -orientation $overlay_orientation

# QUEUE RAMS
# Three per egress port, found by master and by the port index in their names, and kept in name
# order within a port. Ports 0 and 1 stand west of the overlay RAM and ports 2 and 3 east of it.
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_queue_master} continue
  if {![regexp $port_pattern [$inst getName] -> port]} {
    error "no port index in [$inst getName]"
  }
  lappend queues [list $port [$inst getName] $inst]
}
set queues [lsort -integer -index 0 [lsort -dictionary -index 1 $queues]]
if {[llength $queues] != 12} { error "expected 12 $ram_queue_master, found [llength $queues]" }

# Each pair stands as R180 then MX, so that both pin edges face the channel between them and the
# read pins are at the outer end. The backs of neighbouring pairs stand a halo apart.
set queue_width [expr {[[[lindex $queues 0 2] getMaster] getWidth] / double($micron)}]
set queue_height [expr {[[[lindex $queues 0 2] getMaster] getHeight] / double($micron)}]
set side_width [expr {$overlay_x - $core_left}]
set channel [expr {($side_width - 6 * $queue_width - 2 * $queue_back_gap - $queue_edge_gap - $overlay_clearance) / 3}]
if {$channel < 2.0} { error [format "queue RAM channels of %.2f um are too narrow" $channel] }
set queue_y [expr {$die_top - $queue_inset - $queue_height}]
set queue_y [expr {$core_bottom + round(($queue_y - $core_bottom) / 0.27) * 0.27}]
set west_start [expr {$core_left + $queue_edge_gap}]
set east_start [expr {$overlay_x + $overlay_width + $overlay_clearance}]
set pair_width [expr {2 * $queue_width + $channel + $queue_back_gap}]

set position 0
foreach queue $queues {
  lassign $queue port name inst
  set side_start [expr {$position < 6 ? $west_start : $east_start}]
  set slot [expr {$position % 6}]
  set pair [expr {$slot / 2}]
  set x [expr {$side_start + $pair * $pair_width}]
  if {$slot % 2} {
    set x [expr {$x + $queue_width + $channel}]
  }
  place_macro -macro_name $name -location [list [on_grid $x $core_left 0.054] $queue_y] \
    -orientation [lindex $queue_orientations [expr {$slot % 2}]]
  puts [format "port %d %-50s %6.3f %6.3f %s" $port $name [on_grid $x $core_left 0.054] $queue_y \
    [lindex $queue_orientations [expr {$slot % 2}]]]
  incr position
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

write_db $build/2_macros.odb
