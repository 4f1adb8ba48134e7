rtl/mcx_pkg.sv
rtl/lib/synchronizer.sv
rtl/top/mcx_tap.sv
rtl/top/mcx_bist_request.sv
tests/unit/top_tap_tb.sv
