include = "signoff/mcx_top.limits.toml"
design = "designs/mcx_top.json"

# The four shift phases come from one tester clock, a quarter period apart.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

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
