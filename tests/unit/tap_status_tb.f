rtl/mcx_pkg.sv
rtl/lib/synchronizer.sv
rtl/top/mcx_tap.sv
tests/unit/tap_status_tb.sv
