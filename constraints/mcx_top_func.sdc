# FUNCTIONAL MODE
# The clock muxes pass clk and the scan flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mcx_top.sdc

# The clock mux inside each partition passes clk in this mode, which its timing view cannot show,
# so the shift phases stop at the partition's scan_clk pin.
set partitions [get_cells -hierarchical -filter "is_macro == 1" *]
set_sense -type clock -stop_propagation -clocks [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}] \
  [get_pins -of_objects $partitions -filter "lib_pin_name == scan_clk"]

set fabric [at_mean_arrival clk]

# INGRESS AND SLOT FREE
set ingress_inputs [get_ports {in_valid in_hdr[*] in_ptr[*]}]
set ingress_outputs [get_ports {in_ready free_valid free_slot[*]}]
set_input_delay {*}$fabric -max 500 $ingress_inputs
set_input_delay {*}$fabric -min 0 $ingress_inputs
set_output_delay {*}$fabric -max 500 $ingress_outputs
set_output_delay {*}$fabric -min 0 $ingress_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# EGRESS AND RELEASE
set egress_inputs [get_ports {eg_ready[*] rel_valid[*] rel_slot[*]}]
set egress_outputs [get_ports {eg_valid[*] eg_data[*]}]
set_input_delay {*}$fabric -max 450 $egress_inputs
set_input_delay {*}$fabric -min 0 $egress_inputs
set_output_delay {*}$fabric -max 450 $egress_outputs
set_output_delay {*}$fabric -min 0 $egress_outputs

# INTERRUPT
set_output_delay {*}$fabric -max 500 [get_ports irq]
set_output_delay {*}$fabric -min 0 [get_ports irq]

# TOP SCAN CHAINS
# Chains 0 to 3 end on top flops, which clk clocks in this mode, so their ports are timed on clk.
set top_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set top_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$fabric -max 500 $top_chain_in
set_input_delay {*}$fabric -min 0 $top_chain_in
set_output_delay {*}$fabric -max 500 $top_chain_out
set_output_delay {*}$fabric -min 0 $top_chain_out
