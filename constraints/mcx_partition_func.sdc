# FUNCTIONAL MODE
# The clock mux passes clk and the scan flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mcx_partition.sdc
