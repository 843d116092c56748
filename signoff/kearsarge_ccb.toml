include = ["signoff/kearsarge_ccb.limits.toml", "signoff/kearsarge_ccb.power.toml"]
design = "design.json"
patience = 4

[vars]
partition = "build/ccb_partition"

[files]
synth = "build/kearsarge_ccb/1_synth.v"
odb = "build/kearsarge_ccb/6_final.odb"
gds = "build/kearsarge_ccb/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/kearsarge_ccb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/kearsarge_ccb_shift.sdc"]

# MACROS
[[macro]]
name = "ccb_partition"
lef = "$partition/views/ccb_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/ccb_partition_slow.lib", typical = "$partition/views/ccb_partition_typical.lib", fast = "$partition/views/ccb_partition_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# RESET INPUTS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken through u_reset_control.u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asynchronous APB reset, taken through u_reset_control.u_apb_reset_sync"

# REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "register request level from apb_clk into u_reg_cdc.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_target", "held_word", "held_strobe", "held_wdata"]
reason = "held while the request is high; core_clk loads them only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge"]
reason = "register acknowledge level from core_clk into u_apb_slave.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["held_rdata"]
reason = "held while the acknowledge is high; apb_clk reads it only on the synchronized acknowledge"

# CORE RESET STATE
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_state"]
reason = "stretched core reset level from core_clk into u_apb_slave.u_core_reset_state_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains stitched after it, through the partitions' scan pins, which the RTL ties low and which no partition flop reads while scan_en is 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "every register is a 32-bit word, so the byte offset is not decoded, and the slave grants every access whatever its protection type, so PPROT is not read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters or leaves a partition, open while core_clk is low, so that the next stage captures a bit that stays put through its own clock's skew"

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "xcheck_lost_reset"
patch = "tests/faults/xcheck_lost_reset.patch"
command = "make xcheck"
says = "unknown control output"

[[fault]]
name = "slvt_share_over"
patch = "tests/faults/slvt_share_over.patch"
command = "make slvt-share NETLIST=tests/cases/slvt_share_cells.v NETLIST_TOP=slvt_share_cells"
says = "is over the limit"

[[fault]]
name = "capture_on_every_read"
patch = "tests/faults/capture_every_read.patch"
command = "make bench-test BENCH_TEST=capture"
says = "in the sampling cycle"

[[fault]]
name = "capture_never"
patch = "tests/faults/capture_never.patch"
command = "make bench-test BENCH_TEST=capture"
says = "in the sampling cycle"

[[fault]]
name = "phy_enable_any_spine_write_registers"
patch = "tests/faults/phy_enable_any_spine_write.patch"
command = "make bench-test BENCH_TEST=registers"
says = "expected a5a5ff3c"

[[fault]]
name = "phy_enable_any_spine_write_core_reset"
patch = "tests/faults/phy_enable_any_spine_write.patch"
command = "make bench-test BENCH_TEST=core_reset"
says = "that followed a PHY_ENABLE write"

[[fault]]
name = "status_clear_any_spine_write"
patch = "tests/faults/status_clear_any_spine_write.patch"
command = "make bench-test BENCH_TEST=registers"
says = "after a clearing write"

# RELEASED ABSTRACT
# views/kearsarge_ccb.lef is the top's abstract as make handoff writes it (flow/handoff.mk), committed unchanged, so
# that every later build must write the same view. Against release 1.1's abstract (run 67) the rebuilt tops of runs 73
# and 76 keep every one of the 4,595 pins shape for shape. Only obstructions that reach into the 0.5 um edge ring
# differ, where the abstract keeps the routed shapes as drawn (doc/handoff.rst, Abstracts), because the route is new.
# The view was renewed from run 76 for that reason.
[[rebuilt]]
committed = "views/kearsarge_ccb.lef"
built = "build/handoff/kearsarge_ccb/kearsarge_ccb.lef"

[[fault]]
name = "free_run_frame_port"
patch = "tests/faults/free_run_frame_port.patch"
command = "make bench-test BENCH_TEST=capture"
says = "free_run start:"
