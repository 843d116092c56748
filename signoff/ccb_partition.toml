include = ["signoff/ccb_partition.limits.toml", "signoff/ccb_partition.budgets.toml"]
design = "designs/ccb_partition.json"

[[mode]]
name = "func"
sdc = ["sdc/ccb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ccb_partition_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[files]
synth = "build/ccb_partition/1_synth.v"
odb = "build/ccb_partition/final.odb"
gds = "build/ccb_partition/final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in placement"
