source flow/top/common.tcl
source tools/hooks/routed_repair.tcl
source flow/top/eco.tcl
open_modes $build/11_detail_route.odb

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes

# CLOCK TRIM ON EXTRACTED WIRES
# The arrival balance of the clock tree stage reads global-route estimates, which put the tree some
# 200 ps later than extraction does, and not by the same amount at every partition. Here each
# partition's setup slack is read on extracted wires both ways: into its data inputs, which a later
# partition clock helps, and out of its outputs into the top's registers, which an earlier one helps.
# Where the outputs are the tighter side, the balance buffers ahead of the partition's clk pin are
# swapped to faster flavours, nearest the pin first, one step at a time, while the tighter side gains.
# A flavour has the same outline and pins, so no wire changes. Hold out of the partition, which an
# earlier clock takes from, is held above the trim's hold reserve at both corners.
set db [ord::get_db]
set trimmed 0
foreach inst [partitions] {
  set sta_inst [get_cells [$inst getName]]
  lassign [partition_side_slacks $sta_inst] into out out_hold
  set start [format "into %.1f ps, out %.1f ps, hold out %.1f ps" $into $out $out_hold]
  set swaps 0
  foreach flavour {L SL} {
    foreach buffer [balance_chain $inst] {
      if {$out >= $into - $clock_trim_step || $out >= $clock_trim_goal} break
      set master [$buffer getMaster]
      if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell current]} continue
      if {$current eq $flavour || ($current eq "SL")} continue
      $buffer swapMaster [$db findMaster ${cell}_ASAP7_75t_$flavour]
      lassign [partition_side_slacks $sta_inst] new_into new_out new_hold
      if {min($new_into, $new_out) <= min($into, $out) || $new_hold < $clock_trim_hold_reserve} {
        $buffer swapMaster $master
        break
      }
      lassign [list $new_into $new_out $new_hold] into out out_hold
      incr swaps
    }
  }
  incr trimmed $swaps
  puts [format "clock trim %s: %s; %d swaps; into %.1f ps, out %.1f ps, hold out %.1f ps" \
    [$inst getName] $start $swaps $into $out $out_hold]
}
puts "clock trim: $trimmed balance buffers swapped"
report_scenes

# REPAIR ON THE ROUTED DATABASE
# Whatever setup, hold or limit still fails on extracted wires is repaired here, with the hold margin
# that sign-off's extraction needs; each round is routed again and kept only if it gains. Slew keeps
# 2% of its limit in hand, since one pin of run top-04 ended 0.1% over it at sign-off. Hold is padded
# only where an end misses the margin: with the ends near it padded too, one end 0.1 ps short of it
# took 2,773 hold buffers on scan inputs for 0.4 ps.
set_opt_config -keep_port_buffers 1
repair_on_routes $routed_hold_margin {-case_ports -slew_margin 2} [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer] missed
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scenes

write_db $build/12_eco.odb
