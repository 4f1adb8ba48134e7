# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# The four shift phases come from one tester clock a quarter period apart, so they are timed
# against each other, and hold across a phase boundary is checked like any other.
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]

create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TCK is asynchronous to the fabric clock and to the top's shift phase, and every crossing passes a
# two-flop synchronizer. The wire is held to one fabric period and hold is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tck] -to [get_clocks {clk scan_clk0}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks {clk scan_clk0}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk scan_clk0}]
set_false_path -hold -from [get_clocks {clk scan_clk0}] -to [get_clocks tck]

# The shift phases are asynchronous to clk. They meet it only at the partitions' chain ports in
# functional mode, where a partition times its chain on clk and the top's ports on their phase.
# Those wires are held to one shift period and hold is not checked, as inside the partition.
set shift_clocks [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_max_delay -ignore_clock_latency 10000 -from $shift_clocks -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to $shift_clocks
set_false_path -hold -from $shift_clocks -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to $shift_clocks

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
# A session that writes the top's timing views sets timing_view to 1 and leaves the drivers out,
# because the view would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# RESETS
# rst_n is asserted asynchronously and only its release is synchronized, in the top and in every
# partition. trst_n resets the TAP asynchronously. Each wire is held to one fabric period from the
# pin, and the synchronizers take care of hold.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# TEST CONTROLS ON SCAN_CLK0
set phase0 [at_mean_arrival scan_clk0]
set_input_delay {*}$phase0 -max 5000 [get_ports {test_mode scan_en}]
set_input_delay {*}$phase0 -min 0 [get_ports {test_mode scan_en}]

# PARTITION SCAN CHAINS
# Chains 4+8j to 11+8j run through partitions j and j+4, on phase j.
for {set phase 0} {$phase < 4} {incr phase} {
  set shift_clock [at_mean_arrival scan_clk$phase]
  set chain_in {}
  set chain_out {}
  for {set chain [expr {4 + 8 * $phase}]} {$chain < 12 + 8 * $phase} {incr chain} {
    lappend chain_in "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
  }
  set_input_delay {*}$shift_clock -max 5000 [get_ports $chain_in]
  set_input_delay {*}$shift_clock -min 0 [get_ports $chain_in]
  set_output_delay {*}$shift_clock -max 5000 [get_ports $chain_out]
  set_output_delay {*}$shift_clock -min 0 [get_ports $chain_out]
}

# TAP ON TCK
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]

# TDO changes on the falling edge of TCK, as IEEE 1149.1 asks, so its half period of budget counts
# from the falling edge.
set_output_delay {*}$tap -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tdo]
