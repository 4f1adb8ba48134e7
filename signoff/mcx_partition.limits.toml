kind = "block"
kit = "asap7"
# Planned size: the requirement's estimate of about 23,000 cells.
cells = 23000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# The specification's outline, 2:1 at 54% utilization, for die cost. The frozen design's cells,
# taps and RAMs (about 8,780 um2) give about 16,560 um2 of die at 54%; the bound allows 1%.
[[goal]]
figure = "die_area_um2"
max = 16700.0

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
