source flow/top/common.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]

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

# WEST EDGE
# One column from south to north: TAP, test and scan, slot free and interrupt, ingress, then AHB-Lite.
# The clock and reset sit in the middle of the ingress bits, level with the spine, where the head's
# registers and the spine's tree begin.
set west {}
foreach name {tck tms tdi tdo trst_n test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3
              scan_in scan_out irq free_valid free_slot in_ready in_valid in_ptr} {
  lappend west {*}[port_bits $name]
}
set header [port_bits in_hdr]
lappend west {*}[lrange $header 0 63] clk rst_n {*}[lrange $header 64 end]
foreach name {ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_haddr
              ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp} {
  lappend west {*}[port_bits $name]
}

set spine_middle [expr {$die_top / 2}]
set first [expr {$spine_middle - [lsearch -exact $west clk] * $west_pin_pitch}]
set last [expr {$first + ([llength $west] - 1) * $west_pin_pitch}]
if {$first < $band_height || $last > $die_top - $band_height} {
  error [format "%d west pins at %.3f um do not fit between %.1f and %.1f" \
    [llength $west] $west_pin_pitch $first $last]
}
set y $first
foreach name $west {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}

# NORTH AND SOUTH EDGES
# Each top port's egress and release pins stand straight above (north row) or below (south row) the
# partition pins that they connect to, so that the port buffers in the band see short, straight wires.
set egress_bits {eg_valid 1 eg_ready 1 rel_valid 1 eg_data 144 rel_slot 7}
foreach inst [partitions] index {0 1 2 3 4 5 6 7} {
  set y [expr {$index < 4 ? $die_top : 0}]
  foreach {name width} $egress_bits {
    set top_bits [port_bits $name]
    for {set local 0} {$local < 4} {incr local} {
      set port [expr {4 * $index + $local}]
      for {set bit 0} {$bit < $width} {incr bit} {
        set iterm [$inst findITerm "$name\[[expr {$width * $local + $bit}]\]"]
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name [lindex $top_bits [expr {$width * $port + $bit}]] -layer $edge_pin_layer \
          -location [list $x $y] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
      }
    }
  }
}

write_db $build/2_pins.odb
