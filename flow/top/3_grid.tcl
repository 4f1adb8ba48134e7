source flow/top/common.tcl
read_db $build/2_pins.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PAIRS
# The drop analysis draws each partition's current at the middle of the partition, on each of its
# M6 supply straps. With the straps of run top-04, VDD at 10.8 um and VSS half a pitch from it, that
# middle lay up to 5 um of thin M6 from the nearest strap of one net or the other, and the drop there
# set the figure (2.49% at partition 0, against 0.75% where a strap crossed the middle). So the M7
# straps stand in VDD and VSS pairs, a narrow gap apart, at a pitch that puts a pair astride the
# middle of every partition column.
set centres [lsort -real -unique [lmap inst [partitions] {
  set box [$inst getBBox]
  format %.4f [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}]]
# A whole number of pitches spans each column step, the partition's width and a channel.
set step [expr {[lindex $centres 1] - [lindex $centres 0]}]
set pitch_units [expr {round($step / $m7_strap_pitch)}]
set m7_pair_pitch [microns [database_units [expr {$step / $pitch_units}]]]
# The grid places a strap's centre line at the offset.
set first_vdd [expr {[lindex $centres 0] - $m7_pair_gap / 2 - $m7_strap_width / 2}]
set m7_pair_offset [expr {$first_vdd - floor($first_vdd / $m7_pair_pitch) * $m7_pair_pitch}]
puts [format "M7 pairs: pitch %.4f um, offset %.4f um, partition middles %s" $m7_pair_pitch $m7_pair_offset $centres]

# CORE GRID
# Rails in the head, the spine and the port bands, joined straight to the M7 straps by via stacks.
# The M7 pairs cross the whole die, over the partitions too, and M8 and M9 form a dense mesh that
# only the bumps feed. M8 and M9 alternate VDD and VSS at half the pitch.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_pair_pitch \
  -spacing $m7_pair_gap -offset $m7_pair_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -pitch $mesh_strap_pitch \
  -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -pitch $mesh_strap_pitch \
  -spacing [expr {$mesh_strap_pitch / 2 - $mesh_strap_width}] -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# pdngen's default cuts above M6 stand closer than the kit's rules allow (V6 and V8 spacing), so
# every connection through V6 and above gets its own cut pitch, the rails' via stacks and the
# partition grid too. Without it the stacks under the M7 straps gave 22,840 V6 spacing markers.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION GRID
# The partitions' supply pins are their M6 straps. The core grid's M7 straps drop onto them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Each partition's middle must lie in the gap of a pair, within a quarter of the gap of its centre.
proc m7_straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      lappend found [list [microns [$wire xMin]] [microns [$wire xMax]]]
    }
  }
  return $found
}
set vdd_straps [m7_straps VDD]
set vss_straps [m7_straps VSS]
foreach centre $centres {
  set gap_low ""
  set gap_high ""
  foreach strap $vdd_straps {
    lassign $strap low high
    if {$high <= $centre && $centre - $high < $m7_pair_gap} { set gap_low $high }
  }
  foreach strap $vss_straps {
    lassign $strap low high
    if {$low >= $centre && $low - $centre < $m7_pair_gap} { set gap_high $low }
  }
  if {$gap_low eq "" || $gap_high eq ""} { error "no M7 pair stands astride the partition middle at $centre um" }
  set error [expr {abs(($gap_low + $gap_high) / 2 - $centre)}]
  if {$error > $m7_pair_gap / 4} { error [format "the M7 pair at %.3f um is %.3f um off its partition's middle" $centre $error] }
  puts [format "M7 pair %.3f to %.3f um astride the partition middle at %.3f um" $gap_low $gap_high $centre]
}

# BUMPS
# A 50 um array centred on the die, VDD and VSS in a checkerboard. Each bump feeds the M9 straps of
# its net under its pad. The points on those straps are written as the sign-off's power sources.
set columns [expr {int(floor(($die_width - 2 * $bump_edge_margin) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - 2 * $bump_edge_margin) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [microns [$wire yMin]] [microns [$wire yMax]]]
    }
  }
}

set bumps {}
set sources {VDD {} VSS {}}
set half [expr {$bump_size / 2}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    lappend bumps [list $net $x $y]
    set points 0
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $half} continue
      for {set point [expr {$y - $half}]} {$point <= $y + $half} {set point [expr {$point + $bump_point_step}]} {
        if {$point < $low || $point > $high} continue
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point]
        incr points
      }
    }
    if {!$points} { error [format "bump %s at %.1f %.1f lies over no %s strap" $net $x $y $net] }
  }
}

set file [open $build/bumps.txt w]
puts $file "# net x_um y_um pitch_um $bump_pitch"
foreach bump $bumps { puts $file [format "%s %.3f %.3f" {*}$bump] }
close $file

set file [open $build/power_sources.toml w]
puts $file "\[power.sources\]"
foreach net {VDD VSS} {
  puts $file "$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $file
puts [format "%d bumps (%d x %d) at %.1f um, %d VDD and %d VSS source points" [llength $bumps] \
  $columns $rows $bump_pitch [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

write_db $build/3_grid.odb
