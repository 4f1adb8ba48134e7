source flow/partition/settings.tcl
read_db $build/4_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps at 2.7 um and M6 straps at 5.4 um, the M6 pairs across the spine band too. The M6
# straps are the partition's supply pins, where the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAM GRID
# The RAMs' supply pins are M4 bars across the macro. A queue RAM is only 8.4 um wide, so the core
# straps can miss its bars; each RAM gets M5 straps of its own.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters -halo {0 0 0 0}
add_pdn_stripe -grid rams -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $ram_strap_pitch -offset $ram_strap_offset
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# pdngen stops straps at any obstruction on their layer, so the band's M6 blockage is lifted while
# the grid is built and laid again afterwards.
set block [ord::get_db_block]
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $band_layer} continue
  lappend band [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}

pdngen

foreach box $band {
  odb::dbObstruction_create $block {*}$box
}

write_db $build/5_grid.odb
