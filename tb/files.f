--timescale 1ns/1ps
+incdir+tb
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
+libext+.sv
-y rtl
-y rtl/lib
-y rtl/models
-y rtl/partition
-y rtl/top
rtl/mcx_pkg.sv
tb/mcx_bench_random.sv
tb/mcx_ref_model.sv
tb/mcx_ingress_arbiter.sv
tb/mcx_egress_links.sv
tb/mcx_ahb_master.sv
tb/mcx_tap_driver.sv
tb/mcx_tb.sv
