source flow/partition/common.tcl
open_stage $build/7_place.odb [list $sdc_body]

set block [ord::get_db_block]

# SCAN FLOPS BY LOCATION
# The flops are cut into equal vertical strips, one chain each, and every strip is walked south to
# north in bands of eight rows, west to east and back in turn.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set rows [dict create]
  foreach flop $strip {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$east} { set sorted [lreverse $sorted] }
    lappend order {*}[lmap flop $sorted { lindex $flop 2 }]
    set east [expr {!$east}]
  }
  lappend chains $order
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
# SDFH has only QN, so each flop inverts the chain's data.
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
  set index 0
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] "scan_chain_${chain}_$index"]
    incr index
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_driver $old
  $scan_out connect $net

  lappend description "chain $chain length [llength $cells] scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] clock scan_clk inversions [llength $cells]"
  foreach inst $cells {
    lappend description "  [string map {\\ {}} [$inst getName]]"
  }
}
set file [open $build/scan_chains.txt w]
puts $file [join $description \n]
close $file
puts "stitched [llength $flops] scan flops into $scan_chains chains"

write_db $build/8_scan_stitch.odb
