include = ["signoff/mcx_top.limits.toml", "signoff/mcx_top.power_sources.toml"]
name = "mcx_top-shift"
design = "designs/mcx_top.json"

# The four shift phases come from one tester clock, a quarter period apart.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# Sign-off's tools get four times their time at this size. The longest of them is the constraint
# audit at func SS, which reads every one of the top's 5,263 ports: 82.7 minutes of the whole run's
# 86.5 in run release-1.0, on one thread. Twice as slow a host needs 166 minutes, past the 120 that
# patience = 2 allowed and close to the 180 of 3; 4 allows 240.
patience = 4

[files]
synth = "build/top/synth/synth.v"
def = "build/top/final/mcx_top.def"
gds = "build/top/final/mcx_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcx_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mcx_partition"
lef = "build/partition/views/mcx_partition.lef"
gds = "build/partition/final/mcx_partition.gds"
lib = { slow = "build/partition/views/mcx_partition_ss.lib", typical = "build/partition/views/mcx_partition_tt.lib", fast = "build/partition/views/mcx_partition_ff.lib" }
# The partition's shift-mode run, named so that its power and verdict are read from it and not from
# whichever of the partition's runs stands under build/signoff.
report = "build/signoff/mcx_partition-shift/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "the top's four chains are stitched by location after the first placement, so the synthesized netlist and the RTL tie these scan_out bits low and leave these scan_in bits unread"

# UNREAD AHB-LITE INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the slave takes every transfer as a single one and gives no protection control, so burst type and protection are ignored as the interface specification states; a transfer starts when htrans[1] is high, and htrans[0], which tells a sequential transfer from a non-sequential one, makes no difference to single transfers"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_partition*.rst_n"]
modes = ["func"]
reason = "each partition takes rst_n at its pin and releases it through its own two-flop reset synchronizer, which its view hides; the partition's own sign-off checks that crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the tester drives reset from the pin; while shifting, scan_en selects the chain at every flop and reset reaches no flop's next state"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request"]
to = ["u_bist_request.u_request_sync.stage_q"]
reason = "the TAP's BIST request, a four-phase level on tck, crosses to clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_request.acknowledge", "u_bist_request.aborted"]
to = ["u_tap.u_acknowledge_sync.stage_q", "u_tap.u_aborted_sync.stage_q"]
reason = "the acknowledge and the aborted flag are levels on clk, each crossing to tck through its own two-flop synchronizer; the aborted flag is read only once busy, which the acknowledge holds high until after the flag has settled, has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.bist_done", "u_spine.bist_fail"]
to = ["u_tap.g_status[*].u_done_sync.stage_q", "u_tap.g_status[*].u_fail_sync.stage_q"]
reason = "each partition's done and fail bits change on one clk edge and reach tck through two-flop synchronizers of their own, whose outputs can differ for one tck cycle since the paths bound the arrivals only to within 1 ns; BIST_STATUS takes the pair only after it has read the same for two tck cycles, so a capture that reads done 1 reads that run's fail"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["shift"]
reason = "test controls from the tester, held for the whole shift; in functional mode both are held at 0"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.ir_shift", "u_tap.request", "u_tap.state", "u_tap.tdo"]
reason = "the TAP reset of IEEE 1149.1, asynchronous by that standard; it clears the controller, the instruction and the BIST request at once and is not synchronized, since the controller stays in Test-Logic-Reset after the release for as long as TMS is high, as the standard has the test master hold it"

[[crossing]]
scheme = "other"
from = ["u_partition*.bc_hold", "u_partition*.err", "u_partition*.done_valid", "u_partition*.done_slot", "u_partition*.bist_done", "u_partition*.bist_fail", "u_partition*.cfg_ack", "u_partition*.cfg_rdata"]
to = ["u_spine.*"]
modes = ["func"]
reason = "the partition's timing view gives its ports arcs from clk and from scan_clk, because its clock mux lies inside the view; in functional mode test_mode holds that mux on clk, so these outputs are on clk like the spine registers that take them, and the top times them so"

[[crossing]]
scheme = "other"
from = ["u_spine.*"]
to = ["u_partition*.bc_*", "u_partition*.cfg_*", "u_partition*.bist_start"]
modes = ["func"]
reason = "the spine registers drive the partitions' broadcast, configuration and BIST inputs on clk; the view's scan_clk arcs at these inputs belong to shift mode only, since test_mode holds the partition's clock mux on clk in functional mode"

# POWER
# Shift-mode power and drop: every chain shifts random data on its phase with the fabric idle. Each
# partition counts with the 6.14 mW of its own shift-mode run (mcx_partition-shift, RAMs at the
# specification's idle figure), since its own main run gives its functional power.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.mcx_partition = 6.14
