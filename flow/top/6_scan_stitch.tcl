source flow/top/common.tcl
open_stage $build/5_scan_swap.odb

set block [ord::get_db_block]
set head_edge [database_units $head_width]

# SCAN FLOPS BY LOCATION
# The head's flops are walked south to north in bands of eight rows, west to east and back in turn.
# Where that walk reaches the spine it goes out along the spine and back: east through every other
# spine flop and west through the rest, so that no hop is longer than two neighbours apart and the
# walk returns to the head. The walk is then cut into equal chains.
set head {}
set spine {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $head_edge} {
    lappend head [list $x $y $inst]
  } else {
    lappend spine [list $x $y $inst]
  }
}

set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set rows [dict create]
foreach flop $head {
  dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
}
set walk {}
set east 1
foreach row [lsort -integer [dict keys $rows]] {
  set sorted [lsort -integer -index 0 [dict get $rows $row]]
  if {!$east} { set sorted [lreverse $sorted] }
  lappend walk {*}$sorted
  set east [expr {!$east}]
}

set spine [lsort -integer -index 0 $spine]
set outward {}
set inward {}
foreach {first second} $spine {
  lappend outward $first
  if {$second ne ""} { lappend inward $second }
}
set loop [concat $outward [lreverse $inward]]
if {[llength $loop]} {
  set spine_y [lindex [lsort -integer [lmap flop $spine { lindex $flop 1 }]] [expr {[llength $spine] / 2}]]
  set entry 0
  while {$entry < [llength $walk] && [lindex $walk $entry 1] < $spine_y} { incr entry }
  set walk [concat [lrange $walk 0 [expr {$entry - 1}]] $loop [lrange $walk $entry end]]
}
puts "[llength $head] head flops and [llength $spine] spine flops"

set total [llength $walk]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  lappend chains [lmap flop [lrange $walk $start [expr {$start + $length - 1}]] { lindex $flop 2 }]
  incr start $length
}

# Removes a driver that only fed the given net, and what only fed that driver, back to the tie cell.
proc remove_dead_driver {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads} return
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Net on an output pin, made if the pin has none.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# STITCH
# The chain ports already carry the port buffers of the first placement: a chain starts at the net
# behind the scan_in buffer and ends on the net that the scan_out buffer reads, which synthesis tied
# low. SDFH has only QN, so each flop inverts the chain's data.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

set description {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set cells [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set buffer [port_buffer $scan_in]
  if {$buffer ne ""} { set net [[$buffer findITerm Y] getNet] }
  set index 0
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] "scan_chain_${chain}_$index"]
    incr index
  }

  set buffer [port_buffer $scan_out]
  set end [expr {$buffer eq "" ? $scan_out : [$buffer findITerm A]}]
  set old [$end getNet]
  $end disconnect
  remove_dead_driver $old
  $end connect $net

  lappend description "chain $chain length [llength $cells] scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] clock $scan_clock inversions [llength $cells]"
  foreach inst $cells {
    lappend description "  [string map {\\ {}} [$inst getName]]"
  }
}
set file [open $build/scan_chains.txt w]
puts $file [join $description \n]
close $file
puts "stitched $total scan flops into $scan_chains chains of [join [lmap chain $chains { llength $chain }] {, }]"

write_db $build/6_scan_stitch.odb
