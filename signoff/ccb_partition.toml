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

[vars]
build = "build/ccb_partition"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched in placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition holds no reset synchronizer, so test_mode has no load inside it and serves only case analysis"

[[allow]]
what = "unread_input"
names = ["reg_strobe[3]", "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[15]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no partition register has a field in these write data bits or in byte 3, so synthesis removes their port registers"
