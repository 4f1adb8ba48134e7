source flow/top/common.tcl
open_stage $build/3_grid.odb

set block [ord::get_db_block]

# SPINE REGISTER
# T3 is the register that drives the partitions' broadcast pins, found through at most two buffers
# or inverters. It is held in a region of the spine centred on those pins, so that its longest run
# to a partition is about half the spread of the pins.
proc driving_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} { return $inst }
    if {$depth == 0 || [$master isBlock]} { return "" }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    if {[llength $inputs] != 1} { return "" }
    return [driving_register [lindex $inputs 0] [expr {$depth - 1}]]
  }
  return ""
}

set spine_registers {}
set pin_x {}
foreach inst [partitions] {
  foreach iterm [$inst getITerms] {
    if {![regexp {^bc_(valid|sequence_only|group|hdr|ptr)} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set register [driving_register [$iterm getNet] 2]
    if {$register eq ""} { error "no register drives [$inst getName]/[[$iterm getMTerm] getName]" }
    dict set spine_registers [$register getName] $register
  }
}
set pin_x [lsort -real $pin_x]
set centre [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]

set partitions_south [lrange [partitions] 4 7]
set partitions_north [lrange [partitions] 0 3]
set spine_low [microns [[[lindex $partitions_south 0] getBBox] yMax]]
set spine_high [microns [[[lindex $partitions_north 0] getBBox] yMin]]
set region [odb::dbRegion_create $block spine_register]
odb::dbBox_create $region \
  [database_units [expr {$centre - $spine_register_width / 2}]] [database_units [expr {$spine_low + $row_halo}]] \
  [database_units [expr {$centre + $spine_register_width / 2}]] [database_units [expr {$spine_high - $row_halo}]]
set group [odb::dbGroup_create $region spine_register]
foreach register [dict values $spine_registers] { $group addInst $register }
puts [format "spine register: %d flops in a region %.1f um wide at x %.1f um, between broadcast pins at %.1f and %.1f um" \
  [dict size $spine_registers] $spine_register_width $centre [lindex $pin_x 0] [lindex $pin_x end]]

# HEAD
# Ingress, window match, launch, slot masks, AHB-Lite, registers and TAP are held in the head. The
# slot-busy check runs from all 1,152 mask bits to in_ready in one cycle, so the masks must stay next
# to the ingress; left free, the placer spreads them along the spine towards the done returns.
set die [$block getDieArea]
set head [odb::dbRegion_create $block head]
odb::dbBox_create $head [$die xMin] [$die yMin] \
  [database_units [expr {$head_width - $row_halo}]] [$die yMax]
set head_group [odb::dbGroup_create $head head]
set head_cells 0
foreach inst [$block getInsts] {
  set module [lindex [split [$inst getName] .] 0]
  if {$module ni $head_modules} continue
  $head_group addInst $inst
  incr head_cells
}
puts "head: $head_cells cells of [llength $head_modules] modules"

# Synthesis flattens the head's logic, so only its registers keep a module name. The unnamed gates
# that feed a head cell join the head too, or the placer strews them towards the spine.
set queue [$head_group getInsts]
set fan_in 0
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {[$source getGroup] ne "NULL" || [string match "*.*" [$source getName]]} continue
      $head_group addInst $source
      lappend queue $source
      incr fan_in
    }
  }
}
puts "head: $fan_in gates of its fan-in"

# PORT BUFFERS
# Every port that switches gets a buffer of its own. They are RVT, since nearly 5,000 of them sit on
# short wires in the port bands and would otherwise take much of the SLVT share.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The buffers of the west edge's ports join the head. Outside the group, the placer kept them out of
# the head's region, so each west port ran from its pin across the head to a buffer beyond it and
# back: ahb_haddr[12] reached u_ahb_slave.legal_q, 9 um from its pin, through six buffers 35 um
# east of the head, 180 ps at SS, and set the worst setup slack of run top-06.
set west_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[[[lindex [$bterm getBPins] 0] getBBox] xMin] > [$die xMin]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $head_group addInst $inst
    incr west_buffers
  }
}
puts "head: $west_buffers buffers of the west edge's ports"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build/4_place_timing.rpt
report_checks -path_delay max -through [lindex [dict values $spine_registers] 0] >> $build/4_place_timing.rpt

write_db $build/4_place.odb
write_def $build/4_place.def
