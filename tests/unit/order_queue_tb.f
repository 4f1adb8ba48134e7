--timescale 1ns/1ps
-Wno-SPECIFYIGN
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/mcx_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/queue_ram.sv
rtl/models/fakeregfile_64x64.sv
rtl/partition/mcx_order_table.sv
rtl/partition/mcx_port_queue.sv
tests/unit/order_queue_tb.sv
