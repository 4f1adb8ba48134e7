--timescale 1ns/1ps
-Wno-SPECIFYIGN
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/lib/clock_gate.sv
rtl/lib/clock_mux.sv
rtl/lib/synchronizer.sv
rtl/lib/reset_synchronizer.sv
tests/lib/wrappers_tb.sv
