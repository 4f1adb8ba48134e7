--timescale 1ns/1ps
-Wno-SPECIFYIGN
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/mcx_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/clock_mux.sv
rtl/lib/overlay_ram.sv
rtl/lib/queue_ram.sv
rtl/lib/reset_synchronizer.sv
rtl/lib/synchronizer.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeregfile_64x64.sv
rtl/partition/mcx_bist.sv
rtl/partition/mcx_config_regs.sv
rtl/partition/mcx_event_counter.sv
rtl/partition/mcx_hold.sv
rtl/partition/mcx_input_fifo.sv
rtl/partition/mcx_lanes.sv
rtl/partition/mcx_order_table.sv
rtl/partition/mcx_overlay_stage.sv
rtl/partition/mcx_port_queue.sv
rtl/partition/mcx_slot_tracker.sv
rtl/mcx_partition.sv
rtl/top/mcx_adder.sv
rtl/top/mcx_ahb_slave.sv
rtl/top/mcx_bist_request.sv
rtl/top/mcx_ingress.sv
rtl/top/mcx_launch.sv
rtl/top/mcx_registers.sv
rtl/top/mcx_slots.sv
rtl/top/mcx_spine.sv
rtl/top/mcx_tap.sv
rtl/top/mcx_window.sv
rtl/mcx_top.sv
tests/unit/bist_round_trip_tb.sv
