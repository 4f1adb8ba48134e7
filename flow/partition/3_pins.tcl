source flow/partition/settings.tcl
read_db $build/2_macros.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]
set track_offset 0.012
set track_pitch 0.048

# Bits of one port, lowest first; a scalar gives itself.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} { return [list $bit] }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} { error "no port $name" }
  lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

proc place_row {names left right y} {
  global pin_layer pin_length track_offset track_pitch
  set step [expr {($right - $left) / [llength $names]}]
  if {$step < 2 * $track_pitch} { error "[llength $names] pins do not fit between $left and $right" }
  set x [expr {$left + $step / 2}]
  foreach name $names {
    set track [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $track $y] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# OUTER EDGE
# Each egress port's 154 pins stand in bit order above the port's own three queue RAMs.
set span {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_queue_master} continue
  regexp $port_pattern [$inst getName] -> port
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($micron)}]
  set right [expr {[$box xMax] / double($micron)}]
  if {[dict exists $span $port]} {
    lassign [dict get $span $port] low high
    set left [expr {min($left, $low)}]
    set right [expr {max($right, $high)}]
  }
  dict set span $port [list $left $right]
}
set data_bits [port_bits eg_data]
set slot_bits [port_bits rel_slot]
foreach port [lsort -integer [dict keys $span]] {
  set names [list "eg_valid\[$port\]" "eg_ready\[$port\]"]
  lappend names {*}[lrange $data_bits [expr {144 * $port}] [expr {144 * $port + 143}]]
  lappend names "rel_valid\[$port\]"
  lappend names {*}[lrange $slot_bits [expr {7 * $port}] [expr {7 * $port + 6}]]
  place_row $names {*}[dict get $span $port] $die_top
}

# SPINE EDGE
# Broadcast, configuration and done pins are packed at the west end, nearest the top's head. The
# clock and reset pins stand in the middle, and the test pins follow the cluster.
set cluster {}
foreach name {bc_valid bc_sequence_only bc_group bc_hdr bc_ptr bc_hold
              cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata done_valid done_slot} {
  lappend cluster {*}[port_bits $name]
}
set cluster_end [expr {$spine_west_gap + [llength $cluster] * $spine_pin_pitch}]
place_row $cluster $spine_west_gap $cluster_end 0

set test {}
foreach name {bist_start bist_done bist_fail err test_mode scan_en scan_in scan_out} {
  lappend test {*}[port_bits $name]
}
place_row $test $cluster_end [expr {$cluster_end + [llength $test] * $spine_pin_pitch}] 0

set middle [expr {$die_width / 2}]
place_row {rst_n clk scan_clk} [expr {$middle - 3}] [expr {$middle + 3}] 0

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

write_db $build/3_pins.odb
