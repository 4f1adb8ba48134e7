include = "signoff/mcx_partition.limits.toml"
design = "designs/mcx_partition.json"

[files]
synth = "build/partition/synth/mcx_partition.v"
def = "build/partition/final/mcx_partition.def"
gds = "build/partition/final/mcx_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcx_partition_func.sdc", "constraints/mcx_partition_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcx_partition_shift.sdc", "constraints/mcx_partition_scan.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets of the specification: outer ports carry the top's budget plus 30 ps for the top's
# port buffer and wire, spine ports are registered on both sides.
[[timing.port]]
name = ["eg_*", "rel_*"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
