source flow/partition/settings.tcl
read_db $build/9_place.odb

# The equivalence proof holds scan_en at 0 and leaves the scan outputs out on both sides, so this
# copy of the netlist loses its scan_out ports. Taps have no function and are left out too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*} [$bterm getName]]} continue
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells [list $tap_cell] $build/9_place_equivalence.v
