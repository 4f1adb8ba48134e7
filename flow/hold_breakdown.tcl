# Hold buffers of a final layout by the path that each one sits on, read in one mode (BREAKDOWN_MODE,
# func or shift) at one corner (BREAKDOWN_CORNER, SS or FF) with the extraction and timer of final
# timing (flow/final_timing.tcl), which agree with sign-off. For every hold buffer of the repairs (cells named hold*, and the hold ECO's hold_eco_*), the worst
# hold path through it: start, end, slack, and the delay of all hold buffers on that path. Written
# as a table for scripts/hold_breakdown.py, which groups them (run top-14).
set level $::env(TIMING_LEVEL)
source flow/$level/settings.tcl
set out $::env(BREAKDOWN_OUT)
file mkdir $out
set_thread_count $threads
set corner $::env(BREAKDOWN_CORNER)
set mode $::env(BREAKDOWN_MODE)
foreach lib $libs($corner) { read_liberty $lib }
if {[info exists partition_libs($corner)]} { read_liberty $partition_libs($corner) }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[info exists ram_masters]} { foreach master $ram_masters { read_lef $platform/lef/$master.lef } }
if {[info exists partition_lef]} { read_lef $partition_lef }
read_def $build/final/$top.def

set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$corner.spef
read_spef $out/$corner.spef
set ::clock_tree_built 1
foreach sdc $mode_sdc($mode) { read_sdc $sdc }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $out/$corner.spef
set_cmd_units -time ps

proc is_hold_cell {name} { regexp {^(hold[0-9]+|hold_eco_[0-9]+)$} $name }

# The timing ends that an output pin reaches through single-input cells (buffers and inverters), at
# most ten deep: register and RAM data pins and output ports.
proc ends_after {pin} {
  set ends {}
  set frontier [list $pin]
  for {set depth 0} {$depth < 10 && [llength $frontier]} {incr depth} {
    set next {}
    foreach driver $frontier {
      set net [get_nets -of_objects $driver]
      if {$net eq ""} continue
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![get_property $cell is_macro]
            && ![string match "*DFF*" [get_property $cell ref_name]] && ![string match "SDF*" [get_property $cell ref_name]]} {
          lappend next $outputs
        } else {
          lappend ends $load
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { lappend ends $port }
      }
    }
    set frontier $next
  }
  return $ends
}

set file [open $out/hold_buffers_${mode}_$corner.tsv w]
puts $file "buffer\tstart\tstart_kind\tend\tend_kind\tslack_ps\thold_delay_ps\thold_cells"
set unread 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![is_hold_cell $name]} continue
  set output [get_pins -of_objects $inst -filter "direction == output"]
  # The path to the ends that the buffer feeds; through the buffer alone, OpenROAD searched shift
  # mode's paths for hours.
  set ends [ends_after $output]
  set path [expr {[llength $ends] ? [lindex [find_timing_paths -path_delay min -through $output -to $ends] 0] : ""}]
  if {$path eq ""} {
    puts $file "$name\t-\tnone\t-\tnone\t-\t-\t-"
    incr unread
    continue
  }
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  if {[get_property $start_pin is_port]} {
    set start_kind port
  } elseif {[get_property [get_cells -of_objects $start_pin] is_macro]} {
    set start_kind macro
  } else {
    set start_kind register
  }
  if {[get_property $end_pin is_port]} {
    set end_kind port
  } elseif {[get_property [get_cells -of_objects $end_pin] is_macro]} {
    set end_kind macro
  } else {
    set end_kind register
  }
  # Delay of the hold cells along the path: each point's arrival less the one before it.
  set delay 0.0
  set cells 0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      if {[is_hold_cell [get_full_name [get_cells -of_objects $pin]]] && $previous ne ""} {
        set delay [expr {$delay + $arrival - $previous}]
        incr cells
      }
    }
    set previous $arrival
  }
  puts $file [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d" $name $start $start_kind $end $end_kind \
    [get_property $path slack] $delay $cells]
}
close $file
puts "hold buffers written to $out/hold_buffers_${mode}_$corner.tsv, $unread on no timed path"
