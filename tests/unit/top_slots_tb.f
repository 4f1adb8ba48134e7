rtl/mcx_pkg.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/lib/clock_gate.sv
rtl/top/mcx_slots.sv
tests/unit/top_slots_tb.sv
