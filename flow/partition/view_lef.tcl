source flow/partition/settings.tcl
read_db $build/final/$top.odb
file mkdir $build/views
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The band's obstruction only kept the router off the top's tracks.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ABSTRACT
# Every layer that the partition uses is blocked over the whole die. M6 is then opened again over the
# spine band, where the top runs its buses between the partition's straps, which are pins.
write_abstract_lef -bloat_occupied_layers $build/views/$top.full.lef
set file [open $build/views/$top.full.lef]
set text [read $file]
close $file

set obs [string first "\n  OBS\n" $text]
set die [$block getDieArea]
set open_rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($micron)}] $band_height \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
set blocks [string range $text $obs end]
if {![regsub "(\n    LAYER $band_layer ;\n)\[^\n\]*" $blocks "\\1$open_rect" blocks]} {
  error "the abstract has no $band_layer obstruction"
}
set file [open $build/views/$top.lef w]
puts -nonewline $file "[string range $text 0 [expr {$obs - 1}]]$blocks"
close $file
file delete $build/views/$top.full.lef
