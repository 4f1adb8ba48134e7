set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set block_master $::env(FLAT_BLOCK)
file mkdir $out
set_thread_count $::env(FLAT_THREADS)

# LIBRARIES
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
set ram_masters {fakeram7_64x256 fakeregfile_64x64}
foreach master $ram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# NETLISTS AND PARASITICS
# The block is read as its netlist, not its timing view, so that every path through it is timed.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design -hier $::env(FLAT_TOP)
read_spef $::env(FLAT_TOP_SPEF)
set blocks [lmap cell [get_cells -hierarchical -filter "ref_name == $block_master" *] { get_full_name $cell }]
set expected $::env(FLAT_BLOCK_COUNT)
if {[llength $blocks] != $expected} {
  error "[llength $blocks] instances of $block_master in $::env(FLAT_TOP), expected $expected"
}
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# Every driver that has a load must carry parasitics over its whole net. Drivers of unloaded nets (the
# full adders' spare outputs) have none at either level, and are left out.
proc has_load {pin} {
  set iterator [$pin connected_pin_iterator]
  set loaded 0
  while {[$iterator has_next]} {
    if {[$iterator next] ne $pin} { set loaded 1 }
  }
  $iterator finish
  return $loaded
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing [open $out/${mode}_$corner.parasitics.rpt w]
puts $listing $annotation
close $listing
set section ""
set bare {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section bare; continue }
  if {[regexp {^Found (\d+) partially} $line -> partial]} { set section ""; continue }
  set name [string trim $line]
  if {$section eq "bare" && $name ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[has_load $pin]} { lappend bare $name }
    } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports -quiet $name]]]]} {
      lappend bare $name
    }
  }
}

# CONSTRAINTS
# Port budgets are not judged here, so the SDC is read as before the clock tree: its budgets then count
# from the clock edge and not from the mean arrival over every register of the flat design, which
# takes minutes to find.
set ::clock_tree_built 0
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The RAMs have a typical view only and take 10% each way, as in the block's own constraints, which
# a flat run cannot read since they name the block's ports.
set ram_cells [get_lib_cells [lmap master $ram_masters { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $ram_cells
set_timing_derate -late -cell_delay 1.10 $ram_cells

# Region of a register: the block instance that holds it, or the top.
proc region {name} {
  foreach block $::blocks {
    if {[string first "$block/" $name] == 0} { return $block }
  }
  return top
}

# Worst slack of the paths that the options select, or an empty string where there are none.
proc worst {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set results {}
set failed 0
proc record {name slack {needed 0}} {
  global results failed
  if {$slack eq ""} {
    lappend results [format "%-52s none" $name]
    if {$needed} { incr failed }
    return
  }
  lappend results [format "%-52s %9.1f ps" $name $slack]
  if {$slack < 0} { incr failed }
}

lappend results [format "%-52s %9d" "$mode $corner loaded drivers without parasitics" [llength $bare]]
lappend results [format "%-52s %9d" "$mode $corner drivers with parasitics in part" $partial]
if {[llength $bare]} {
  lappend results "  [join [lrange $bare 0 9] {, }]"
  incr failed
}
if {$partial} { incr failed }

# WORST SLACK
# Paths between registers, RAMs and clock gates. Paths from and to ports are left to sign-off at each
# level.
set starts [all_registers -clock_pins]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set ends [concat [all_registers -data_pins] [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]]
record "$mode $corner setup" [worst -path_delay max -from $starts -to $ends] 1
record "$mode $corner hold" [worst -path_delay min -from $starts -to $ends] 1

# ACROSS THE BOUNDARIES
# Worst slack between the top's registers and each block's, both ways, which no level sees alone.
set regions [dict create]
set missed {}
foreach cell [all_registers -cells] {
  dict lappend regions [region [get_full_name $cell]] $cell
}
if {![dict exists $regions top]} { error "no register of the top" }
foreach block $blocks {
  if {![dict exists $regions $block]} { error "no register in $block" }
  foreach {from to} [list top $block $block top] {
    foreach {check delay} {setup max hold min} {
      set slack [worst -path_delay $delay -from [dict get $regions $from] -to [dict get $regions $to]]
      record "$mode $corner $check $from -> $to" $slack
      if {$slack ne "" && $slack < 0} { lappend missed $from $to $delay }
    }
  }
}

# SHIFT PHASES
# In shift mode at the fast corner, hold is read across every phase boundary and, within each phase,
# between the top and each block and between the blocks that a chain joins. The overall figures
# above cover clock gates too.
set phases [lsort [lmap clock [get_clocks -quiet scan_clk*] { get_name $clock }]]
if {$mode eq "shift" && $corner eq "FF"} {
  if {[llength $phases] < 2} { error "shift mode has [llength $phases] scan clocks" }
  foreach phase $phases {
    set launch_pins($phase) [all_registers -clock [get_clocks $phase] -clock_pins]
    set capture_pins($phase) [all_registers -clock [get_clocks $phase] -data_pins]
  }
  foreach launch $phases {
    foreach capture $phases {
      if {$launch eq $capture} continue
      record "hold $launch -> $capture" \
        [worst -path_delay min -from $launch_pins($launch) -to $capture_pins($capture)]
    }
  }

  foreach phase $phases {
    set members [dict create]
    foreach cell [all_registers -cells -clock [get_clocks $phase]] {
      dict lappend members [region [get_full_name $cell]] $cell
    }
    set joined 0
    foreach from [dict keys $members] {
      foreach to [dict keys $members] {
        if {$from eq $to} continue
        set slack [worst -path_delay min -from [dict get $members $from] -to [dict get $members $to]]
        record "hold $phase $from -> $to" $slack
        if {$slack ne ""} { incr joined }
      }
    }
    if {[dict size $members] > 1 && !$joined} {
      lappend results "$phase: no path between its [dict size $members] regions ([join [dict keys $members] {, }])"
      incr failed
    }
  }
}

# REPORTS
report_checks -path_delay max -from $starts -to $ends -group_path_count 3 -digits 1 > $out/${mode}_$corner.rpt
report_checks -path_delay min -from $starts -to $ends -group_path_count 3 -digits 1 >> $out/${mode}_$corner.rpt
foreach {from to delay} $missed {
  report_checks -path_delay $delay -from [dict get $regions $from] -to [dict get $regions $to] -digits 1 \
    >> $out/${mode}_$corner.rpt
}
set summary [open $out/${mode}_$corner.txt w]
puts $summary [join $results \n]
close $summary
puts [join $results \n]
if {$failed} { error "$failed flat timing results below zero or missing in $mode at $corner" }
