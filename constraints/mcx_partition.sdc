# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk scan_clk}]

# CLOCK CROSSINGS
# scan_clk comes from the tester and is asynchronous to clk. Every register takes one of the two through
# the test clock mux, so the only paths between them are mode-foreign ones: chain inputs into the
# registers in functional mode, and functional inputs into them while shifting. Each direction is
# bounded at the scan period, which either mode meets with room, and stays timed for signal integrity.
# Hold is not checked across the two, since the clocks have no phase relation and the path is never
# selected in the mode that would launch it.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM macros have a typical view only, so they take 10% each way in place of 5%.
set ram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $ram_cells
set_timing_derate -late -cell_delay 1.10 $ram_cells

# PORT DRIVERS AND LOADS
# A session that writes the partition's timing views sets timing_view to 1 and leaves the drivers out,
# because the view would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# SPINE INTERFACE ON CLK
set fabric [at_mean_arrival clk]
set spine_inputs [get_ports {bc_valid bc_sequence_only bc_group[*] bc_hdr[*] bc_ptr[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] bist_start}]
set spine_outputs [get_ports {bc_hold done_valid done_slot[*] cfg_ack cfg_rdata[*] bist_done bist_fail err}]
# The outputs are held to 650 ps before the next edge rather than 500, and drive 12 fF, the top's
# wire to its first buffer: the returns of the far partitions reach the top's return registers by
# the head through some 570 ps of the top's wire (run top-04: done_slot and cfg_ack from partitions
# 3 and 7 missed setup there by up to 6 ps, with 160 ps of this partition's budget left unused).
set_input_delay {*}$fabric -max 500 $spine_inputs
set_input_delay {*}$fabric -min 0 $spine_inputs
set_output_delay {*}$fabric -max 650 $spine_outputs
set_output_delay {*}$fabric -min 0 $spine_outputs
set_load 12 $spine_outputs

# EGRESS AND RELEASE INTERFACE ON CLK
# The outer inputs come straight from the top's ports, whose budget is taken at the top's registers.
# The partition's registers are clocked through some 0.8 ns of the top's tree, so at 5% OCV an early
# top reference and a late partition clock stand up to about 80 ps apart at SS, with no common path
# to take back. These inputs are therefore held against an arrival 50 ps ahead of the partition's
# own clock: the hold delay sits inside the partition, on the short paths alone, rather than on the
# top's wire to the pin, where it would cost the long paths their setup (run top-04: eg_ready missed
# hold by up to 33 ps at SS with 0 to 27 ps of setup slack left). At 60 ps the RAM read enables,
# whose paths from eg_ready are both the longest and hold-padded for the RAM, kept 9 ps of setup.
set outer_inputs [get_ports {eg_ready[*] rel_valid[*] rel_slot[*]}]
set outer_outputs [get_ports {eg_valid[*] eg_data[*]}]
set_input_delay {*}$fabric -max 480 $outer_inputs
set_input_delay {*}$fabric -min -50 $outer_inputs
set_output_delay {*}$fabric -max 480 $outer_outputs
set_output_delay {*}$fabric -min 0 $outer_outputs

# RESET
# rst_n is asynchronous to clk and only its release is synchronized here. Its wire is held to one period
# from the pin, not from the tree's mean arrival, and the synchronizer takes care of hold.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TEST CONTROLS ON SCAN_CLK
set test [at_mean_arrival scan_clk]
set_input_delay {*}$test -max 5000 [get_ports {test_mode scan_en}]
set_input_delay {*}$test -min 0 [get_ports {test_mode scan_en}]
