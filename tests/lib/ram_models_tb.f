--timescale 1ns/1ps
rtl/models/fakeram7_64x256.sv
rtl/models/fakeregfile_64x64.sv
rtl/lib/overlay_ram.sv
rtl/lib/queue_ram.sv
tests/lib/ram_models_tb.sv
