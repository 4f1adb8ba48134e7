kind = "block"
kit = "asap7"
# Planned size: the requirement's estimate of about 14,000 cells.
cells = 14000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["in_*", "ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["free_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rel_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_header_rate"
min = 1.0

[[goal]]
figure = "bench_copy_rate"
min = 32.0
