# Power of one level at one corner in one mode: the final DEF with its parasitics at that corner, the
# mode's constraints, and the switching activity of a gate-level run of the testbench (SAIF). Writes
# the power report and the share of pins that the activity annotates. Sign-off judges power at TT
# alone; this gives the other corners as an estimate beside it.
set level $::env(POWER_LEVEL)
source flow/$level/settings.tcl
set corner [string toupper $::env(POWER_CORNER)]
set mode $::env(POWER_MODE)
set out $::env(POWER_OUT)
if {![info exists libs($corner)]} { error "no libraries for corner $corner" }
if {![info exists mode_sdc($mode)]} { error "no constraints for mode $mode" }
foreach file [list $::env(POWER_SPEF) $::env(POWER_NETS) $build/final/$top.def] {
  if {![file isfile $file]} { error "missing $file" }
}
file mkdir $out
set_thread_count $threads

# LIBRARIES AND LAYOUT
foreach lib $libs($corner) { read_liberty $lib }
if {[info exists partition_libs($corner)]} { read_liberty $partition_libs($corner) }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists ram_masters]} { foreach master $ram_masters { read_lef $platform/lef/$master.lef } }
if {[info exists partition_lef]} { read_lef $partition_lef }
read_def $build/final/$top.def

# PARASITICS AND CONSTRAINTS
# As in the final timing: the parasitics before the SDC, and again after it.
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
foreach sdc $mode_sdc($mode) { read_sdc $sdc }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
read_spef $::env(POWER_SPEF)

# ACTIVITY
# The table of net activity (scripts/saif_nets.py) gives each net's time at 1 and its toggles over
# the run. Each net's driver, a cell's output or an input port, takes them as a density, in
# transitions per ps, and a duty. A density does not hang on a clock: an activity per clock period
# was read against the fastest clock of the mode, so the fabric clock of shift mode's constraints
# turned the scan clock's activity tenfold. Nets of the layout without a driver or without a row
# are counted, and a net without a row fails the session. The supply nets VDD and VSS carry no
# activity.
set table [open $::env(POWER_NETS)]
lassign [gets $table] word duration unit
if {$word ne "duration" || $unit ne "1ps"} { error "activity table: no duration in ps" }
set rows [dict create]
while {[gets $table line] >= 0} {
  lassign $line name high toggles
  dict set rows $name [list $high $toggles]
}
close $table
set_cmd_units -time ps
set annotated 0
set missing {}
set undriven 0
foreach net [get_nets *] {
  set name [string map {\\ ""} [get_full_name $net]]
  if {$name in {VDD VSS}} continue
  if {![dict exists $rows $name]} { lappend missing $name; continue }
  lassign [dict get $rows $name] high toggles
  set density [expr {double($toggles) / $duration}]
  set duty [expr {double($high) / $duration}]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    set_power_activity -pins $drivers -density $density -duty $duty
    incr annotated
  } elseif {[llength [set ports [get_ports -quiet $name]]] && [get_property $ports direction] eq "input"} {
    set_power_activity -input_ports $ports -density $density -duty $duty
    incr annotated
  } else {
    incr undriven
  }
}
set file [open $out/${level}_${mode}_${corner}.annotation.txt w]
puts $file "nets annotated $annotated"
puts $file "nets without a driver $undriven"
puts $file "nets without activity [llength $missing]"
foreach name [lrange $missing 0 19] { puts $file "  $name" }
close $file
if {[llength $missing]} { error "[llength $missing] nets of the layout have no activity, first [lindex $missing 0]" }

report_power -digits 6 > $out/${level}_${mode}_${corner}.power.rpt
puts "power of $top in $mode at $corner written to $out/${level}_${mode}_${corner}.power.rpt"
