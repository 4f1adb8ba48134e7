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

# EGRESS AND RELEASE ON CLK
# These ports reach only the functional inputs and outputs of partition registers, which load from
# their chains while shifting, so they keep the fabric clock's budget, as inside the partition. The
# crossing to each partition's phase is bounded by the shift period and hold is not checked there. On
# a phase they would be timed from its edge at the pin, since the phases clock no register of the
# top, against a partition clocked some 500 ps later.
set fabric [at_mean_arrival clk]
set egress_inputs [get_ports {eg_ready[*] rel_valid[*] rel_slot[*]}]
set egress_outputs [get_ports {eg_valid[*] eg_data[*]}]
set_input_delay {*}$fabric -max 500 $egress_inputs
set_input_delay {*}$fabric -min 0 $egress_inputs
set_output_delay {*}$fabric -max 500 $egress_outputs
set_output_delay {*}$fabric -min 0 $egress_outputs
