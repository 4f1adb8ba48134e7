source flow/partition/settings.tcl
set_thread_count $threads

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $ram_masters { read_lef $platform/lef/$master.lef }
foreach lib $libs(SS) { read_liberty $lib }
read_verilog $build/synth/synth.v
link_design $top

# OUTLINE
# The core is sized at the planned utilization from the area that the design takes once its hold is
# repaired: cells, clock tree, repair and hold buffers, taps and RAMs. That figure comes from the
# last layout and stands in the settings. The synthesized cells are counted for comparison, flops
# at the size of their scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]
      && ![string match $synchronizer_pattern [$inst getName]]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core_area [expr {$repaired_area / ($core_utilization / 100.0)}]

# The die has the planned aspect a and the core stands the margin m inside it on every side, so the
# core height h solves a h^2 + 2m (a - 1) h = core area. The die height is then rounded to whole rows.
set row_height 0.27
set a $aspect_ratio
set m $core_margin
set core_height [expr {(-2 * $m * ($a - 1) + sqrt(pow(2 * $m * ($a - 1), 2) + 4 * $a * $core_area)) / (2 * $a)}]
set die_height [expr {round(($core_height + 2 * $m) / $row_height) * $row_height}]
set die_width [expr {$aspect_ratio * $die_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
puts [format "outline %.3f x %.3f um, synthesized cells and RAMs %.1f um2, after hold repair %.1f um2, planned core %.1f um2" \
  $die_width $die_height $cell_area $repaired_area $core_area]

# TRACKS
source $platform/openRoad/make_tracks.tcl

# SPINE M6 BAND
# The top runs its broadcast and release buses over this band on M6. The partition keeps only its own
# supply straps there, so every M6 signal route is blocked in the band.
set layer [[$db getTech] findLayer $band_layer]
odb::dbObstruction_create $block $layer 0 0 \
  [expr {round($die_width * $micron)}] [expr {round($band_height * $micron)}]

write_db $build/1_floorplan.odb
