source flow/top/common.tcl
source tools/hooks/clock_tree.tcl
open_stage $build/7_place.odb

# CLOCK GATE SIZE
# From ICGx1 a gated branch reached its registers about 100 ps after a free one, with a 129 ps edge
# at the gate, and the tree spent 21,600 um of wire trying to even that out. ICGx3 takes most of it
# away and the tree comes out at about 8,800 um.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    $inst swapMaster [$db findMaster ${clock_gate_cell}_ASAP7_75t_$flavour]
  }
}
detailed_placement

# CLOCK TREES
# clk reaches the top's flops through the clock mux and every partition's clk pin straight. The tree
# balances the top's flops against the partitions' own insertion delay, which their views give as
# clock tree paths, so that top and partition registers are clocked together. scan_clk0 shares the
# mux's tree and reaches partitions 0 and 4, the other phases two partitions each, and tck the TAP.
# Clock wires are estimated as M5, on which the trees are routed.
set_wire_rc -clock -layer $clock_wire_layer
build_clock_trees [dict create skew $clock_max_skew sink_slew $clock_max_sink_slew sink_cluster_size $clock_sink_cluster_size]
detailed_placement

# ARRIVAL BALANCE
# The tree still leaves the registers of clk spread over some 170 ps at SS (771 to 938 ps). Each leaf
# whose registers arrive early, and each partition whose registers do (pin arrival plus the mean of
# its view's clock tree paths), gets a buffer ahead of its driver, round by round, until every group
# is within the tolerance of the 95th percentile of the first round. The TAP's tck is left alone.
# Arrivals are read on global routes: balanced on placement estimates, partitions
# 2, 3, 6 and 7 came out 100 ps ahead of the top's registers once the clock nets were routed.
set_propagated_clock [all_clocks]
set internal_latency [partition_clock_latency $partition_slow_lib]
puts [format "partition clock tree path %.1f ps" $internal_latency]
set target ""
set serial 0

# The buffer right ahead of a leaf buffer of drive 4 or more is a BUFx4f: from a BUFx2, such a leaf
# buffer took a slow input edge, and 54 register clock pins stood over the 60 ps slew limit at TT
# (run top-06). Resized after the balance, the same buffers moved the leaves (run top-07).
set balance_leaf_driver BUFx4f_ASAP7_75t_R
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
for {set round 0} {$round < $balance_rounds} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set groups [clock_groups $internal_latency]
  set arrivals [lsort -real [concat {*}[dict values $groups]]]
  set count [llength $arrivals]
  if {$target eq ""} { set target [lindex $arrivals [expr {int(0.95 * $count)}]] }
  puts [format "round %d: %d registers from %.1f to %.1f ps, median %.1f, target %.1f" $round $count \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]] $target]

  set inserted 0
  dict for {key values} $groups {
    if {[average $values] > $target - $balance_tolerance} continue
    set load [group_input $key]
    set cell $balance_cell
    if {[regexp {^BUFx(\d+)} [get_property [get_cells -of_objects $load] ref_name] -> drive] && $drive >= 4} {
      set cell $balance_leaf_driver
    }
    incr serial
    insert_buffer -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
      -buffer_cell $cell -buffer_name clock_balance_$serial -net_name clock_balance_net_$serial
    incr inserted
  }
  detailed_placement
  puts "round $round: $inserted buffers"
  if {$inserted == 0} break
}

check_placement -verbose
write_db $build/8_cts.odb
