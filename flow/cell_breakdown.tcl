set database $::env(BREAKDOWN_DB)
set dump $::env(BREAKDOWN_DUMP)
if {![file exists $database]} { error "no stage database $database" }
read_db $database

# INSTANCES
# One line each: name, master, master type, area in um2, whether an output drives a clock net, then
# the output and the input pins as PIN=NET.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set file [open $dump.new w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set clock 0
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin "[[$iterm getMTerm] getName]=[$net getName]"
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
      if {[$net getSigType] eq "CLOCK"} { set clock 1 }
    } else {
      lappend inputs $pin
    }
  }
  puts $file [join [list [$inst getName] [$master getName] [$master getType] [format %.6f $area] $clock \
    [join $outputs] [join $inputs]] \t]
}
close $file
file rename -force $dump.new $dump
puts "[llength [$block getInsts]] instances of $database"
