include = "signoff/mcx_partition.limits.toml"
design = "designs/mcx_partition.json"

[files]
synth = "build/partition/synth/mcx_partition.v"
def = "build/partition/final/mcx_partition.def"
gds = "build/partition/final/mcx_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcx_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcx_partition_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
