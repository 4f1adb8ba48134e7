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
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which leaves the
# gated registers untimed in shift mode (sign-off times them). The shift-mode read therefore leaves
# scan_en free, with test_mode still held at 1: every scan input is timed at the shift clock as in
# sign-off's shift mode, and the data inputs are timed at the shift clock too.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $out/$corner.spef
set_cmd_units -time ps

proc is_hold_cell {name} { regexp {^(hold[0-9]+|hold_eco_[0-9]+)$} $name }

# One full update of the timing first: without it, the first search through a buffer in shift mode
# had not ended after ten minutes; after it, each search takes some 30 ms.
report_worst_slack -min

set file [open $out/hold_buffers_${mode}_$corner.tsv w]
puts $file "buffer\tstart\tstart_kind\tend\tend_kind\tslack_ps\thold_delay_ps\thold_cells"
set unread 0
set read 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![is_hold_cell $name]} continue
  if {[incr read] % 500 == 0} { puts "$read hold buffers read, [clock format [clock seconds] -format %T]"; flush stdout }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -through $output] 0]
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
