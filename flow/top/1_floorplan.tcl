source flow/top/common.tcl
set_thread_count $threads

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $partition_lef
foreach lib $slow_libs { read_liberty $lib }
read_liberty $partition_slow_lib
read_verilog $build/synth/synth.v
link_design $top

# OUTLINE
# The die follows from the partition's outline: the head, four partitions and three channels across,
# and two partition rows with the spine between them and a port band at each edge. The height is
# rounded up to whole rows, and the spare goes to the north band. The rows keep clear of the north
# and south edges, where the egress pins reach into the die on M5 and leave no room for the rails'
# via stacks: the first run's top row had none over its east 70 um and dropped 9.3% on VSS.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set row_height 0.27
set site_width 0.054
set die_width [expr {$head_width + 4 * $partition_width + 3 * $channel_width}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {2 * $band_height + 2 * $partition_height + $spine_height}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set core_bottom [expr {$core_inset_rows * $row_height}]
set core_top [expr {$die_height - $core_inset_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top]
puts [format "die %.3f x %.3f um from a partition of %.3f x %.3f um" \
  $die_width $die_height $partition_width $partition_height]

# TRACKS
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Partitions 0 to 3 form the north row and 4 to 7 the south row, west to east. Both rows turn their
# spine edge, the partition's own south edge, towards the spine, so the south row is mirrored.
set north_y [expr {$band_height + $partition_height + $spine_height}]
foreach inst [partitions] index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$head_width + $column * ($partition_width + $channel_width)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $north_orientation
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $band_height] -orientation $south_orientation
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "partition %d %s at %.3f %.3f .. %.3f %.3f %s" $index [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}

# TAPS
# Rows are cut a halo away from the partitions. The channels keep no row piece, since one narrower
# than the tap pitch would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width

write_db $build/1_floorplan.odb
