# SCAN SHIFT MODE
# The clock mux passes scan_clk and every scan flop loads from its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/mcx_partition.sdc
