source flow/partition/common.tcl
source tools/hooks/clock_tree.tcl
open_stage $build/9_place.odb [list $sdc_body $sdc_scan]

# CLOCK TREE
# One tree below the test clock mux serves clk and scan_clk. Clock wires are estimated as M5, on which
# the tree is routed, in place of the platform's figure for thin layers. The skew limit keeps the
# RAMs' clock pins with the registers: without it the tree clocks them about 170 ps early, which
# costs setup into the RAMs and hold buffers on every RAM input.
set_wire_rc -clock -layer $clock_wire_layer
build_clock_trees [dict create skew $clock_max_skew]

detailed_placement
check_placement -verbose

write_db $build/10_cts.odb
