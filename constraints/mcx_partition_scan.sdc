# SCAN CHAIN PORTS ON SCAN_CLK
# The chains are stitched after placement, so this file is read from that step on.
set chain_ends [at_mean_arrival scan_clk]
set_input_delay {*}$chain_ends -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$chain_ends -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$chain_ends -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$chain_ends -min 0 [get_ports {scan_out[*]}]
