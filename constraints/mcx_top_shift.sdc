# SCAN SHIFT MODE
# The clock muxes pass the shift phases and every scan flop loads from its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/mcx_top.sdc

# The clock mux inside each partition passes its shift phase in this mode, which its timing view
# cannot show, so clk stops at the partition's clk pin.
set partitions [get_cells -hierarchical -filter "is_macro == 1" *]
set_sense -type clock -stop_propagation -clocks [get_clocks clk] \
  [get_pins -of_objects $partitions -filter "lib_pin_name == clk"]

# WEST EDGE ON PHASE 0
# The top's own registers shift on phase 0, so its ingress, slot free, AHB-Lite, interrupt and
# chain ports are timed there.
set west_inputs [get_ports {in_valid in_hdr[*] in_ptr[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set west_outputs [get_ports {in_ready free_valid free_slot[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$phase0 -max 5000 $west_inputs
set_input_delay {*}$phase0 -min 0 $west_inputs
set_output_delay {*}$phase0 -max 5000 $west_outputs
set_output_delay {*}$phase0 -min 0 $west_outputs

# EGRESS AND RELEASE ON EACH PARTITION'S PHASE
# Top port p belongs to partition p/4, which shifts on phase (p/4) mod 4.
for {set partition 0} {$partition < 8} {incr partition} {
  set shift_clock [at_mean_arrival scan_clk[expr {$partition % 4}]]
  set inputs {}
  set outputs {}
  for {set port [expr {4 * $partition}]} {$port < 4 * $partition + 4} {incr port} {
    lappend inputs "eg_ready\[$port\]" "rel_valid\[$port\]"
    lappend outputs "eg_valid\[$port\]"
    for {set bit 0} {$bit < 7} {incr bit} { lappend inputs "rel_slot\[[expr {7 * $port + $bit}]\]" }
    for {set bit 0} {$bit < 144} {incr bit} { lappend outputs "eg_data\[[expr {144 * $port + $bit}]\]" }
  }
  set_input_delay {*}$shift_clock -max 5000 [get_ports $inputs]
  set_input_delay {*}$shift_clock -min 0 [get_ports $inputs]
  set_output_delay {*}$shift_clock -max 5000 [get_ports $outputs]
  set_output_delay {*}$shift_clock -min 0 [get_ports $outputs]
}
