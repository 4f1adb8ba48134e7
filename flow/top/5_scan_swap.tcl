source flow/top/settings.tcl
read_db $build/4_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Whether a flop stays plain and out of the chains.
proc excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# SCAN FLOP SWAP
# Every DFFHQN of the top becomes the SDFH of the same drive and flavour, with SE on scan_en, where
# the placement put the old one. SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  if {[excluded [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }

  # The twin has more pins, which swapMaster refuses, so a new instance takes the old one's name,
  # nets, group and place.
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  set group [$inst getGroup]
  lassign [$inst getLocation] x y
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group removeInst $inst
    $group addInst $scan
  }
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "swapped $swapped flops to scan flops, kept [llength $kept] TAP and synchronizer flops"

set plain [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name] || [string match DFFASRHQN* $name]} continue
  if {[excluded [$inst getName]]} continue
  $inst getName
}]
if {[llength $plain]} { error "flops left without a scan twin: [lrange $plain 0 9]" }

write_db $build/5_scan_swap.odb
