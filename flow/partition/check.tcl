source flow/partition/common.tcl
open_stage $build/9_place.odb {}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the constraint files is wrapped so that an empty answer is recorded.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
foreach sdc [list $sdc_body $sdc_scan] { read_sdc $sdc }
foreach query $unmatched { lappend failures "constraint matches nothing: $query" }

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} { lappend failures "timing setup: $text" }

# MACROS
set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is outside the core"
  }
  if {([$box xMin] - [$core xMin]) % 54} {
    lappend failures "macro $name is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_step} {
      lappend failures "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
    }
    break
  }
  set allowed [expr {[[$inst getMaster] getName] eq $ram_queue_master ? $queue_orientations : $overlay_orientation}]
  if {[$inst getOrient] ni $allowed} { lappend failures "macro $name is [$inst getOrient], not $allowed" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 13} { lappend failures "[llength $macros] macros, not 13" }

# CELL PLACEMENT
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open
      if {$open <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
    }
  }
}
if {$open > 10} { lappend failures "[expr {$open - 10}] more open supply pins" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "power grid $net: $message" }
}

# RESULT
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS placement checks"
