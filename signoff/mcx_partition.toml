include = "signoff/mcx_partition.limits.toml"
design = "designs/mcx_partition.json"

[files]
synth = "build/partition/synth/synth.v"
def = "build/partition/final/mcx_partition.def"
gds = "build/partition/final/mcx_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcx_partition_func.sdc", "constraints/mcx_partition_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcx_partition_shift.sdc", "constraints/mcx_partition_scan.sdc"]

# The RAMs' views are the kit's without their power groups, since [power] gives their power.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
lib = { typical = "build/partition/ram/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib = { typical = "build/partition/ram/fakeregfile_64x64.lib" }

# Port budgets of the specification: outer ports carry the top's budget plus 30 ps for the top's
# port buffer and wire, spine ports are registered on both sides. In shift mode only the test
# ports' half-period budgets bind, as at the top.
[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["eg_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement, so the synthesized netlist and the RTL tie scan_out low and leave scan_in unread"

# UNREAD HEADER BITS
[[allow]]
what = "unread_input"
names = ["bc_hdr[61]", "bc_hdr[62]", "bc_hdr[63]", "bc_hdr[64]", "bc_hdr[65]", "bc_hdr[66]", "bc_hdr[67]", "bc_hdr[68]", "bc_hdr[69]", "bc_hdr[70]", "bc_hdr[71]", "bc_hdr[72]", "bc_hdr[73]", "bc_hdr[74]", "bc_hdr[75]", "bc_hdr[76]", "bc_hdr[77]"]
reason = "header bit 61 (address bit 63) and bits 77 to 62 (requester ID) are replaced in every copy from the overlay word, so the partition never reads them"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the top, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that the tester drives reset from the pin; while shifting, scan_en selects the chain at every flop and reset reaches no flop's next state"

[[crossing]]
scheme = "other"
from = ["gen_port[*].u_queue.out_data_q", "u_overlay.p2_word_q"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flops of the scan chains, which the stitch by location takes from the queues' output skids and the overlay word register, drive scan_out; it carries their state only in shift mode, when they run on scan_clk, and nothing samples it in functional mode"

# POWER
# The cells' switching is averaged over the workload's 600 measured cycles of back-to-back writes
# to a group of all 32 ports, which the bench marks with its workload_start_ns and workload_end_ns
# figures. The RAMs are taken at the specification's figures for that workload, per instance.
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeregfile_64x64 = 2.0
