include = "signoff/kearsarge_ccb.limits.toml"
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
lef = "$partition/ccb_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/ccb_partition_slow.lib", typical = "$partition/ccb_partition_typical.lib", fast = "$partition/ccb_partition_fast.lib" }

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode routes each reset around its synchronizer, and the tester drives it in step with the shift clock"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains stitched after it"

# BUMP FEED POINTS
# Written by flow/top/bump_sources.tcl from the power grid. Do not edit by hand.
[power]
sources.VDD = [
  ["M9", 47.500, 11.480],
  ["M9", 47.500, 13.480],
  ["M9", 47.500, 15.480],
  ["M9", 47.500, 17.480],
  ["M9", 47.500, 19.480],
  ["M9", 47.500, 21.480],
  ["M9", 47.500, 23.480],
  ["M9", 47.500, 25.480],
  ["M9", 37.500, 11.480],
  ["M9", 37.500, 13.480],
  ["M9", 37.500, 15.480],
  ["M9", 37.500, 17.480],
  ["M9", 37.500, 19.480],
  ["M9", 37.500, 21.480],
  ["M9", 37.500, 23.480],
  ["M9", 37.500, 25.480],
  ["M9", 47.500, 61.480],
  ["M9", 47.500, 63.480],
  ["M9", 47.500, 65.480],
  ["M9", 47.500, 67.480],
  ["M9", 47.500, 69.480],
  ["M9", 47.500, 71.480],
  ["M9", 47.500, 73.480],
  ["M9", 47.500, 75.480],
  ["M9", 37.500, 61.480],
  ["M9", 37.500, 63.480],
  ["M9", 37.500, 65.480],
  ["M9", 37.500, 67.480],
  ["M9", 37.500, 69.480],
  ["M9", 37.500, 71.480],
  ["M9", 37.500, 73.480],
  ["M9", 37.500, 75.480],
  ["M9", 47.500, 111.480],
  ["M9", 47.500, 113.480],
  ["M9", 47.500, 115.480],
  ["M9", 47.500, 117.480],
  ["M9", 47.500, 119.480],
  ["M9", 47.500, 121.480],
  ["M9", 47.500, 123.480],
  ["M9", 47.500, 125.480],
  ["M9", 37.500, 111.480],
  ["M9", 37.500, 113.480],
  ["M9", 37.500, 115.480],
  ["M9", 37.500, 117.480],
  ["M9", 37.500, 119.480],
  ["M9", 37.500, 121.480],
  ["M9", 37.500, 123.480],
  ["M9", 37.500, 125.480],
  ["M9", 47.500, 161.480],
  ["M9", 47.500, 163.480],
  ["M9", 47.500, 165.480],
  ["M9", 47.500, 167.480],
  ["M9", 47.500, 169.480],
  ["M9", 47.500, 171.480],
  ["M9", 47.500, 173.480],
  ["M9", 47.500, 175.480],
  ["M9", 37.500, 161.480],
  ["M9", 37.500, 163.480],
  ["M9", 37.500, 165.480],
  ["M9", 37.500, 167.480],
  ["M9", 37.500, 169.480],
  ["M9", 37.500, 171.480],
  ["M9", 37.500, 173.480],
  ["M9", 37.500, 175.480],
  ["M9", 47.500, 211.480],
  ["M9", 47.500, 213.480],
  ["M9", 47.500, 215.480],
  ["M9", 47.500, 217.480],
  ["M9", 47.500, 219.480],
  ["M9", 47.500, 221.480],
  ["M9", 47.500, 223.480],
  ["M9", 47.500, 225.480],
  ["M9", 37.500, 211.480],
  ["M9", 37.500, 213.480],
  ["M9", 37.500, 215.480],
  ["M9", 37.500, 217.480],
  ["M9", 37.500, 219.480],
  ["M9", 37.500, 221.480],
  ["M9", 37.500, 223.480],
  ["M9", 37.500, 225.480],
  ["M9", 47.500, 261.480],
  ["M9", 47.500, 263.480],
  ["M9", 47.500, 265.480],
  ["M9", 47.500, 267.480],
  ["M9", 47.500, 269.480],
  ["M9", 47.500, 271.480],
  ["M9", 47.500, 273.480],
  ["M9", 47.500, 275.480],
  ["M9", 37.500, 261.480],
  ["M9", 37.500, 263.480],
  ["M9", 37.500, 265.480],
  ["M9", 37.500, 267.480],
  ["M9", 37.500, 269.480],
  ["M9", 37.500, 271.480],
  ["M9", 37.500, 273.480],
  ["M9", 37.500, 275.480],
  ["M9", 47.500, 311.480],
  ["M9", 47.500, 313.480],
  ["M9", 47.500, 315.480],
  ["M9", 47.500, 317.480],
  ["M9", 47.500, 319.480],
  ["M9", 47.500, 321.480],
  ["M9", 47.500, 323.480],
  ["M9", 47.500, 325.480],
  ["M9", 37.500, 311.480],
  ["M9", 37.500, 313.480],
  ["M9", 37.500, 315.480],
  ["M9", 37.500, 317.480],
  ["M9", 37.500, 319.480],
  ["M9", 37.500, 321.480],
  ["M9", 37.500, 323.480],
  ["M9", 37.500, 325.480],
  ["M9", 97.500, 11.480],
  ["M9", 97.500, 13.480],
  ["M9", 97.500, 15.480],
  ["M9", 97.500, 17.480],
  ["M9", 97.500, 19.480],
  ["M9", 97.500, 21.480],
  ["M9", 97.500, 23.480],
  ["M9", 97.500, 25.480],
  ["M9", 87.500, 11.480],
  ["M9", 87.500, 13.480],
  ["M9", 87.500, 15.480],
  ["M9", 87.500, 17.480],
  ["M9", 87.500, 19.480],
  ["M9", 87.500, 21.480],
  ["M9", 87.500, 23.480],
  ["M9", 87.500, 25.480],
  ["M9", 97.500, 61.480],
  ["M9", 97.500, 63.480],
  ["M9", 97.500, 65.480],
  ["M9", 97.500, 67.480],
  ["M9", 97.500, 69.480],
  ["M9", 97.500, 71.480],
  ["M9", 97.500, 73.480],
  ["M9", 97.500, 75.480],
  ["M9", 87.500, 61.480],
  ["M9", 87.500, 63.480],
  ["M9", 87.500, 65.480],
  ["M9", 87.500, 67.480],
  ["M9", 87.500, 69.480],
  ["M9", 87.500, 71.480],
  ["M9", 87.500, 73.480],
  ["M9", 87.500, 75.480],
  ["M9", 97.500, 111.480],
  ["M9", 97.500, 113.480],
  ["M9", 97.500, 115.480],
  ["M9", 97.500, 117.480],
  ["M9", 97.500, 119.480],
  ["M9", 97.500, 121.480],
  ["M9", 97.500, 123.480],
  ["M9", 97.500, 125.480],
  ["M9", 87.500, 111.480],
  ["M9", 87.500, 113.480],
  ["M9", 87.500, 115.480],
  ["M9", 87.500, 117.480],
  ["M9", 87.500, 119.480],
  ["M9", 87.500, 121.480],
  ["M9", 87.500, 123.480],
  ["M9", 87.500, 125.480],
  ["M9", 97.500, 161.480],
  ["M9", 97.500, 163.480],
  ["M9", 97.500, 165.480],
  ["M9", 97.500, 167.480],
  ["M9", 97.500, 169.480],
  ["M9", 97.500, 171.480],
  ["M9", 97.500, 173.480],
  ["M9", 97.500, 175.480],
  ["M9", 87.500, 161.480],
  ["M9", 87.500, 163.480],
  ["M9", 87.500, 165.480],
  ["M9", 87.500, 167.480],
  ["M9", 87.500, 169.480],
  ["M9", 87.500, 171.480],
  ["M9", 87.500, 173.480],
  ["M9", 87.500, 175.480],
  ["M9", 97.500, 211.480],
  ["M9", 97.500, 213.480],
  ["M9", 97.500, 215.480],
  ["M9", 97.500, 217.480],
  ["M9", 97.500, 219.480],
  ["M9", 97.500, 221.480],
  ["M9", 97.500, 223.480],
  ["M9", 97.500, 225.480],
  ["M9", 87.500, 211.480],
  ["M9", 87.500, 213.480],
  ["M9", 87.500, 215.480],
  ["M9", 87.500, 217.480],
  ["M9", 87.500, 219.480],
  ["M9", 87.500, 221.480],
  ["M9", 87.500, 223.480],
  ["M9", 87.500, 225.480],
  ["M9", 97.500, 261.480],
  ["M9", 97.500, 263.480],
  ["M9", 97.500, 265.480],
  ["M9", 97.500, 267.480],
  ["M9", 97.500, 269.480],
  ["M9", 97.500, 271.480],
  ["M9", 97.500, 273.480],
  ["M9", 97.500, 275.480],
  ["M9", 87.500, 261.480],
  ["M9", 87.500, 263.480],
  ["M9", 87.500, 265.480],
  ["M9", 87.500, 267.480],
  ["M9", 87.500, 269.480],
  ["M9", 87.500, 271.480],
  ["M9", 87.500, 273.480],
  ["M9", 87.500, 275.480],
  ["M9", 97.500, 311.480],
  ["M9", 97.500, 313.480],
  ["M9", 97.500, 315.480],
  ["M9", 97.500, 317.480],
  ["M9", 97.500, 319.480],
  ["M9", 97.500, 321.480],
  ["M9", 97.500, 323.480],
  ["M9", 97.500, 325.480],
  ["M9", 87.500, 311.480],
  ["M9", 87.500, 313.480],
  ["M9", 87.500, 315.480],
  ["M9", 87.500, 317.480],
  ["M9", 87.500, 319.480],
  ["M9", 87.500, 321.480],
  ["M9", 87.500, 323.480],
  ["M9", 87.500, 325.480],
  ["M9", 147.500, 11.480],
  ["M9", 147.500, 13.480],
  ["M9", 147.500, 15.480],
  ["M9", 147.500, 17.480],
  ["M9", 147.500, 19.480],
  ["M9", 147.500, 21.480],
  ["M9", 147.500, 23.480],
  ["M9", 147.500, 25.480],
  ["M9", 137.500, 11.480],
  ["M9", 137.500, 13.480],
  ["M9", 137.500, 15.480],
  ["M9", 137.500, 17.480],
  ["M9", 137.500, 19.480],
  ["M9", 137.500, 21.480],
  ["M9", 137.500, 23.480],
  ["M9", 137.500, 25.480],
  ["M9", 147.500, 61.480],
  ["M9", 147.500, 63.480],
  ["M9", 147.500, 65.480],
  ["M9", 147.500, 67.480],
  ["M9", 147.500, 69.480],
  ["M9", 147.500, 71.480],
  ["M9", 147.500, 73.480],
  ["M9", 147.500, 75.480],
  ["M9", 137.500, 61.480],
  ["M9", 137.500, 63.480],
  ["M9", 137.500, 65.480],
  ["M9", 137.500, 67.480],
  ["M9", 137.500, 69.480],
  ["M9", 137.500, 71.480],
  ["M9", 137.500, 73.480],
  ["M9", 137.500, 75.480],
  ["M9", 147.500, 111.480],
  ["M9", 147.500, 113.480],
  ["M9", 147.500, 115.480],
  ["M9", 147.500, 117.480],
  ["M9", 147.500, 119.480],
  ["M9", 147.500, 121.480],
  ["M9", 147.500, 123.480],
  ["M9", 147.500, 125.480],
  ["M9", 137.500, 111.480],
  ["M9", 137.500, 113.480],
  ["M9", 137.500, 115.480],
  ["M9", 137.500, 117.480],
  ["M9", 137.500, 119.480],
  ["M9", 137.500, 121.480],
  ["M9", 137.500, 123.480],
  ["M9", 137.500, 125.480],
  ["M9", 147.500, 161.480],
  ["M9", 147.500, 163.480],
  ["M9", 147.500, 165.480],
  ["M9", 147.500, 167.480],
  ["M9", 147.500, 169.480],
  ["M9", 147.500, 171.480],
  ["M9", 147.500, 173.480],
  ["M9", 147.500, 175.480],
  ["M9", 137.500, 161.480],
  ["M9", 137.500, 163.480],
  ["M9", 137.500, 165.480],
  ["M9", 137.500, 167.480],
  ["M9", 137.500, 169.480],
  ["M9", 137.500, 171.480],
  ["M9", 137.500, 173.480],
  ["M9", 137.500, 175.480],
  ["M9", 147.500, 211.480],
  ["M9", 147.500, 213.480],
  ["M9", 147.500, 215.480],
  ["M9", 147.500, 217.480],
  ["M9", 147.500, 219.480],
  ["M9", 147.500, 221.480],
  ["M9", 147.500, 223.480],
  ["M9", 147.500, 225.480],
  ["M9", 137.500, 211.480],
  ["M9", 137.500, 213.480],
  ["M9", 137.500, 215.480],
  ["M9", 137.500, 217.480],
  ["M9", 137.500, 219.480],
  ["M9", 137.500, 221.480],
  ["M9", 137.500, 223.480],
  ["M9", 137.500, 225.480],
  ["M9", 147.500, 261.480],
  ["M9", 147.500, 263.480],
  ["M9", 147.500, 265.480],
  ["M9", 147.500, 267.480],
  ["M9", 147.500, 269.480],
  ["M9", 147.500, 271.480],
  ["M9", 147.500, 273.480],
  ["M9", 147.500, 275.480],
  ["M9", 137.500, 261.480],
  ["M9", 137.500, 263.480],
  ["M9", 137.500, 265.480],
  ["M9", 137.500, 267.480],
  ["M9", 137.500, 269.480],
  ["M9", 137.500, 271.480],
  ["M9", 137.500, 273.480],
  ["M9", 137.500, 275.480],
  ["M9", 147.500, 311.480],
  ["M9", 147.500, 313.480],
  ["M9", 147.500, 315.480],
  ["M9", 147.500, 317.480],
  ["M9", 147.500, 319.480],
  ["M9", 147.500, 321.480],
  ["M9", 147.500, 323.480],
  ["M9", 147.500, 325.480],
  ["M9", 137.500, 311.480],
  ["M9", 137.500, 313.480],
  ["M9", 137.500, 315.480],
  ["M9", 137.500, 317.480],
  ["M9", 137.500, 319.480],
  ["M9", 137.500, 321.480],
  ["M9", 137.500, 323.480],
  ["M9", 137.500, 325.480],
  ["M9", 197.500, 11.480],
  ["M9", 197.500, 13.480],
  ["M9", 197.500, 15.480],
  ["M9", 197.500, 17.480],
  ["M9", 197.500, 19.480],
  ["M9", 197.500, 21.480],
  ["M9", 197.500, 23.480],
  ["M9", 197.500, 25.480],
  ["M9", 187.500, 11.480],
  ["M9", 187.500, 13.480],
  ["M9", 187.500, 15.480],
  ["M9", 187.500, 17.480],
  ["M9", 187.500, 19.480],
  ["M9", 187.500, 21.480],
  ["M9", 187.500, 23.480],
  ["M9", 187.500, 25.480],
  ["M9", 197.500, 61.480],
  ["M9", 197.500, 63.480],
  ["M9", 197.500, 65.480],
  ["M9", 197.500, 67.480],
  ["M9", 197.500, 69.480],
  ["M9", 197.500, 71.480],
  ["M9", 197.500, 73.480],
  ["M9", 197.500, 75.480],
  ["M9", 187.500, 61.480],
  ["M9", 187.500, 63.480],
  ["M9", 187.500, 65.480],
  ["M9", 187.500, 67.480],
  ["M9", 187.500, 69.480],
  ["M9", 187.500, 71.480],
  ["M9", 187.500, 73.480],
  ["M9", 187.500, 75.480],
  ["M9", 197.500, 111.480],
  ["M9", 197.500, 113.480],
  ["M9", 197.500, 115.480],
  ["M9", 197.500, 117.480],
  ["M9", 197.500, 119.480],
  ["M9", 197.500, 121.480],
  ["M9", 197.500, 123.480],
  ["M9", 197.500, 125.480],
  ["M9", 187.500, 111.480],
  ["M9", 187.500, 113.480],
  ["M9", 187.500, 115.480],
  ["M9", 187.500, 117.480],
  ["M9", 187.500, 119.480],
  ["M9", 187.500, 121.480],
  ["M9", 187.500, 123.480],
  ["M9", 187.500, 125.480],
  ["M9", 197.500, 161.480],
  ["M9", 197.500, 163.480],
  ["M9", 197.500, 165.480],
  ["M9", 197.500, 167.480],
  ["M9", 197.500, 169.480],
  ["M9", 197.500, 171.480],
  ["M9", 197.500, 173.480],
  ["M9", 197.500, 175.480],
  ["M9", 187.500, 161.480],
  ["M9", 187.500, 163.480],
  ["M9", 187.500, 165.480],
  ["M9", 187.500, 167.480],
  ["M9", 187.500, 169.480],
  ["M9", 187.500, 171.480],
  ["M9", 187.500, 173.480],
  ["M9", 187.500, 175.480],
  ["M9", 197.500, 211.480],
  ["M9", 197.500, 213.480],
  ["M9", 197.500, 215.480],
  ["M9", 197.500, 217.480],
  ["M9", 197.500, 219.480],
  ["M9", 197.500, 221.480],
  ["M9", 197.500, 223.480],
  ["M9", 197.500, 225.480],
  ["M9", 187.500, 211.480],
  ["M9", 187.500, 213.480],
  ["M9", 187.500, 215.480],
  ["M9", 187.500, 217.480],
  ["M9", 187.500, 219.480],
  ["M9", 187.500, 221.480],
  ["M9", 187.500, 223.480],
  ["M9", 187.500, 225.480],
  ["M9", 197.500, 261.480],
  ["M9", 197.500, 263.480],
  ["M9", 197.500, 265.480],
  ["M9", 197.500, 267.480],
  ["M9", 197.500, 269.480],
  ["M9", 197.500, 271.480],
  ["M9", 197.500, 273.480],
  ["M9", 197.500, 275.480],
  ["M9", 187.500, 261.480],
  ["M9", 187.500, 263.480],
  ["M9", 187.500, 265.480],
  ["M9", 187.500, 267.480],
  ["M9", 187.500, 269.480],
  ["M9", 187.500, 271.480],
  ["M9", 187.500, 273.480],
  ["M9", 187.500, 275.480],
  ["M9", 197.500, 311.480],
  ["M9", 197.500, 313.480],
  ["M9", 197.500, 315.480],
  ["M9", 197.500, 317.480],
  ["M9", 197.500, 319.480],
  ["M9", 197.500, 321.480],
  ["M9", 197.500, 323.480],
  ["M9", 197.500, 325.480],
  ["M9", 187.500, 311.480],
  ["M9", 187.500, 313.480],
  ["M9", 187.500, 315.480],
  ["M9", 187.500, 317.480],
  ["M9", 187.500, 319.480],
  ["M9", 187.500, 321.480],
  ["M9", 187.500, 323.480],
  ["M9", 187.500, 325.480],
  ["M9", 247.500, 11.480],
  ["M9", 247.500, 13.480],
  ["M9", 247.500, 15.480],
  ["M9", 247.500, 17.480],
  ["M9", 247.500, 19.480],
  ["M9", 247.500, 21.480],
  ["M9", 247.500, 23.480],
  ["M9", 247.500, 25.480],
  ["M9", 237.500, 11.480],
  ["M9", 237.500, 13.480],
  ["M9", 237.500, 15.480],
  ["M9", 237.500, 17.480],
  ["M9", 237.500, 19.480],
  ["M9", 237.500, 21.480],
  ["M9", 237.500, 23.480],
  ["M9", 237.500, 25.480],
  ["M9", 247.500, 61.480],
  ["M9", 247.500, 63.480],
  ["M9", 247.500, 65.480],
  ["M9", 247.500, 67.480],
  ["M9", 247.500, 69.480],
  ["M9", 247.500, 71.480],
  ["M9", 247.500, 73.480],
  ["M9", 247.500, 75.480],
  ["M9", 237.500, 61.480],
  ["M9", 237.500, 63.480],
  ["M9", 237.500, 65.480],
  ["M9", 237.500, 67.480],
  ["M9", 237.500, 69.480],
  ["M9", 237.500, 71.480],
  ["M9", 237.500, 73.480],
  ["M9", 237.500, 75.480],
  ["M9", 247.500, 111.480],
  ["M9", 247.500, 113.480],
  ["M9", 247.500, 115.480],
  ["M9", 247.500, 117.480],
  ["M9", 247.500, 119.480],
  ["M9", 247.500, 121.480],
  ["M9", 247.500, 123.480],
  ["M9", 247.500, 125.480],
  ["M9", 237.500, 111.480],
  ["M9", 237.500, 113.480],
  ["M9", 237.500, 115.480],
  ["M9", 237.500, 117.480],
  ["M9", 237.500, 119.480],
  ["M9", 237.500, 121.480],
  ["M9", 237.500, 123.480],
  ["M9", 237.500, 125.480],
  ["M9", 247.500, 161.480],
  ["M9", 247.500, 163.480],
  ["M9", 247.500, 165.480],
  ["M9", 247.500, 167.480],
  ["M9", 247.500, 169.480],
  ["M9", 247.500, 171.480],
  ["M9", 247.500, 173.480],
  ["M9", 247.500, 175.480],
  ["M9", 237.500, 161.480],
  ["M9", 237.500, 163.480],
  ["M9", 237.500, 165.480],
  ["M9", 237.500, 167.480],
  ["M9", 237.500, 169.480],
  ["M9", 237.500, 171.480],
  ["M9", 237.500, 173.480],
  ["M9", 237.500, 175.480],
  ["M9", 247.500, 211.480],
  ["M9", 247.500, 213.480],
  ["M9", 247.500, 215.480],
  ["M9", 247.500, 217.480],
  ["M9", 247.500, 219.480],
  ["M9", 247.500, 221.480],
  ["M9", 247.500, 223.480],
  ["M9", 247.500, 225.480],
  ["M9", 237.500, 211.480],
  ["M9", 237.500, 213.480],
  ["M9", 237.500, 215.480],
  ["M9", 237.500, 217.480],
  ["M9", 237.500, 219.480],
  ["M9", 237.500, 221.480],
  ["M9", 237.500, 223.480],
  ["M9", 237.500, 225.480],
  ["M9", 247.500, 261.480],
  ["M9", 247.500, 263.480],
  ["M9", 247.500, 265.480],
  ["M9", 247.500, 267.480],
  ["M9", 247.500, 269.480],
  ["M9", 247.500, 271.480],
  ["M9", 247.500, 273.480],
  ["M9", 247.500, 275.480],
  ["M9", 237.500, 261.480],
  ["M9", 237.500, 263.480],
  ["M9", 237.500, 265.480],
  ["M9", 237.500, 267.480],
  ["M9", 237.500, 269.480],
  ["M9", 237.500, 271.480],
  ["M9", 237.500, 273.480],
  ["M9", 237.500, 275.480],
  ["M9", 247.500, 311.480],
  ["M9", 247.500, 313.480],
  ["M9", 247.500, 315.480],
  ["M9", 247.500, 317.480],
  ["M9", 247.500, 319.480],
  ["M9", 247.500, 321.480],
  ["M9", 247.500, 323.480],
  ["M9", 247.500, 325.480],
  ["M9", 237.500, 311.480],
  ["M9", 237.500, 313.480],
  ["M9", 237.500, 315.480],
  ["M9", 237.500, 317.480],
  ["M9", 237.500, 319.480],
  ["M9", 237.500, 321.480],
  ["M9", 237.500, 323.480],
  ["M9", 237.500, 325.480],
]
sources.VSS = [
  ["M9", 22.500, 36.480],
  ["M9", 22.500, 38.480],
  ["M9", 22.500, 40.480],
  ["M9", 22.500, 42.480],
  ["M9", 22.500, 44.480],
  ["M9", 22.500, 46.480],
  ["M9", 22.500, 48.480],
  ["M9", 22.500, 50.480],
  ["M9", 12.500, 36.480],
  ["M9", 12.500, 38.480],
  ["M9", 12.500, 40.480],
  ["M9", 12.500, 42.480],
  ["M9", 12.500, 44.480],
  ["M9", 12.500, 46.480],
  ["M9", 12.500, 48.480],
  ["M9", 12.500, 50.480],
  ["M9", 22.500, 86.480],
  ["M9", 22.500, 88.480],
  ["M9", 22.500, 90.480],
  ["M9", 22.500, 92.480],
  ["M9", 22.500, 94.480],
  ["M9", 22.500, 96.480],
  ["M9", 22.500, 98.480],
  ["M9", 22.500, 100.480],
  ["M9", 12.500, 86.480],
  ["M9", 12.500, 88.480],
  ["M9", 12.500, 90.480],
  ["M9", 12.500, 92.480],
  ["M9", 12.500, 94.480],
  ["M9", 12.500, 96.480],
  ["M9", 12.500, 98.480],
  ["M9", 12.500, 100.480],
  ["M9", 22.500, 136.480],
  ["M9", 22.500, 138.480],
  ["M9", 22.500, 140.480],
  ["M9", 22.500, 142.480],
  ["M9", 22.500, 144.480],
  ["M9", 22.500, 146.480],
  ["M9", 22.500, 148.480],
  ["M9", 22.500, 150.480],
  ["M9", 12.500, 136.480],
  ["M9", 12.500, 138.480],
  ["M9", 12.500, 140.480],
  ["M9", 12.500, 142.480],
  ["M9", 12.500, 144.480],
  ["M9", 12.500, 146.480],
  ["M9", 12.500, 148.480],
  ["M9", 12.500, 150.480],
  ["M9", 22.500, 186.480],
  ["M9", 22.500, 188.480],
  ["M9", 22.500, 190.480],
  ["M9", 22.500, 192.480],
  ["M9", 22.500, 194.480],
  ["M9", 22.500, 196.480],
  ["M9", 22.500, 198.480],
  ["M9", 22.500, 200.480],
  ["M9", 12.500, 186.480],
  ["M9", 12.500, 188.480],
  ["M9", 12.500, 190.480],
  ["M9", 12.500, 192.480],
  ["M9", 12.500, 194.480],
  ["M9", 12.500, 196.480],
  ["M9", 12.500, 198.480],
  ["M9", 12.500, 200.480],
  ["M9", 22.500, 236.480],
  ["M9", 22.500, 238.480],
  ["M9", 22.500, 240.480],
  ["M9", 22.500, 242.480],
  ["M9", 22.500, 244.480],
  ["M9", 22.500, 246.480],
  ["M9", 22.500, 248.480],
  ["M9", 22.500, 250.480],
  ["M9", 12.500, 236.480],
  ["M9", 12.500, 238.480],
  ["M9", 12.500, 240.480],
  ["M9", 12.500, 242.480],
  ["M9", 12.500, 244.480],
  ["M9", 12.500, 246.480],
  ["M9", 12.500, 248.480],
  ["M9", 12.500, 250.480],
  ["M9", 22.500, 286.480],
  ["M9", 22.500, 288.480],
  ["M9", 22.500, 290.480],
  ["M9", 22.500, 292.480],
  ["M9", 22.500, 294.480],
  ["M9", 22.500, 296.480],
  ["M9", 22.500, 298.480],
  ["M9", 22.500, 300.480],
  ["M9", 12.500, 286.480],
  ["M9", 12.500, 288.480],
  ["M9", 12.500, 290.480],
  ["M9", 12.500, 292.480],
  ["M9", 12.500, 294.480],
  ["M9", 12.500, 296.480],
  ["M9", 12.500, 298.480],
  ["M9", 12.500, 300.480],
  ["M9", 72.500, 36.480],
  ["M9", 72.500, 38.480],
  ["M9", 72.500, 40.480],
  ["M9", 72.500, 42.480],
  ["M9", 72.500, 44.480],
  ["M9", 72.500, 46.480],
  ["M9", 72.500, 48.480],
  ["M9", 72.500, 50.480],
  ["M9", 62.500, 36.480],
  ["M9", 62.500, 38.480],
  ["M9", 62.500, 40.480],
  ["M9", 62.500, 42.480],
  ["M9", 62.500, 44.480],
  ["M9", 62.500, 46.480],
  ["M9", 62.500, 48.480],
  ["M9", 62.500, 50.480],
  ["M9", 72.500, 86.480],
  ["M9", 72.500, 88.480],
  ["M9", 72.500, 90.480],
  ["M9", 72.500, 92.480],
  ["M9", 72.500, 94.480],
  ["M9", 72.500, 96.480],
  ["M9", 72.500, 98.480],
  ["M9", 72.500, 100.480],
  ["M9", 62.500, 86.480],
  ["M9", 62.500, 88.480],
  ["M9", 62.500, 90.480],
  ["M9", 62.500, 92.480],
  ["M9", 62.500, 94.480],
  ["M9", 62.500, 96.480],
  ["M9", 62.500, 98.480],
  ["M9", 62.500, 100.480],
  ["M9", 72.500, 136.480],
  ["M9", 72.500, 138.480],
  ["M9", 72.500, 140.480],
  ["M9", 72.500, 142.480],
  ["M9", 72.500, 144.480],
  ["M9", 72.500, 146.480],
  ["M9", 72.500, 148.480],
  ["M9", 72.500, 150.480],
  ["M9", 62.500, 136.480],
  ["M9", 62.500, 138.480],
  ["M9", 62.500, 140.480],
  ["M9", 62.500, 142.480],
  ["M9", 62.500, 144.480],
  ["M9", 62.500, 146.480],
  ["M9", 62.500, 148.480],
  ["M9", 62.500, 150.480],
  ["M9", 72.500, 186.480],
  ["M9", 72.500, 188.480],
  ["M9", 72.500, 190.480],
  ["M9", 72.500, 192.480],
  ["M9", 72.500, 194.480],
  ["M9", 72.500, 196.480],
  ["M9", 72.500, 198.480],
  ["M9", 72.500, 200.480],
  ["M9", 62.500, 186.480],
  ["M9", 62.500, 188.480],
  ["M9", 62.500, 190.480],
  ["M9", 62.500, 192.480],
  ["M9", 62.500, 194.480],
  ["M9", 62.500, 196.480],
  ["M9", 62.500, 198.480],
  ["M9", 62.500, 200.480],
  ["M9", 72.500, 236.480],
  ["M9", 72.500, 238.480],
  ["M9", 72.500, 240.480],
  ["M9", 72.500, 242.480],
  ["M9", 72.500, 244.480],
  ["M9", 72.500, 246.480],
  ["M9", 72.500, 248.480],
  ["M9", 72.500, 250.480],
  ["M9", 62.500, 236.480],
  ["M9", 62.500, 238.480],
  ["M9", 62.500, 240.480],
  ["M9", 62.500, 242.480],
  ["M9", 62.500, 244.480],
  ["M9", 62.500, 246.480],
  ["M9", 62.500, 248.480],
  ["M9", 62.500, 250.480],
  ["M9", 72.500, 286.480],
  ["M9", 72.500, 288.480],
  ["M9", 72.500, 290.480],
  ["M9", 72.500, 292.480],
  ["M9", 72.500, 294.480],
  ["M9", 72.500, 296.480],
  ["M9", 72.500, 298.480],
  ["M9", 72.500, 300.480],
  ["M9", 62.500, 286.480],
  ["M9", 62.500, 288.480],
  ["M9", 62.500, 290.480],
  ["M9", 62.500, 292.480],
  ["M9", 62.500, 294.480],
  ["M9", 62.500, 296.480],
  ["M9", 62.500, 298.480],
  ["M9", 62.500, 300.480],
  ["M9", 122.500, 36.480],
  ["M9", 122.500, 38.480],
  ["M9", 122.500, 40.480],
  ["M9", 122.500, 42.480],
  ["M9", 122.500, 44.480],
  ["M9", 122.500, 46.480],
  ["M9", 122.500, 48.480],
  ["M9", 122.500, 50.480],
  ["M9", 112.500, 36.480],
  ["M9", 112.500, 38.480],
  ["M9", 112.500, 40.480],
  ["M9", 112.500, 42.480],
  ["M9", 112.500, 44.480],
  ["M9", 112.500, 46.480],
  ["M9", 112.500, 48.480],
  ["M9", 112.500, 50.480],
  ["M9", 122.500, 86.480],
  ["M9", 122.500, 88.480],
  ["M9", 122.500, 90.480],
  ["M9", 122.500, 92.480],
  ["M9", 122.500, 94.480],
  ["M9", 122.500, 96.480],
  ["M9", 122.500, 98.480],
  ["M9", 122.500, 100.480],
  ["M9", 112.500, 86.480],
  ["M9", 112.500, 88.480],
  ["M9", 112.500, 90.480],
  ["M9", 112.500, 92.480],
  ["M9", 112.500, 94.480],
  ["M9", 112.500, 96.480],
  ["M9", 112.500, 98.480],
  ["M9", 112.500, 100.480],
  ["M9", 122.500, 136.480],
  ["M9", 122.500, 138.480],
  ["M9", 122.500, 140.480],
  ["M9", 122.500, 142.480],
  ["M9", 122.500, 144.480],
  ["M9", 122.500, 146.480],
  ["M9", 122.500, 148.480],
  ["M9", 122.500, 150.480],
  ["M9", 112.500, 136.480],
  ["M9", 112.500, 138.480],
  ["M9", 112.500, 140.480],
  ["M9", 112.500, 142.480],
  ["M9", 112.500, 144.480],
  ["M9", 112.500, 146.480],
  ["M9", 112.500, 148.480],
  ["M9", 112.500, 150.480],
  ["M9", 122.500, 186.480],
  ["M9", 122.500, 188.480],
  ["M9", 122.500, 190.480],
  ["M9", 122.500, 192.480],
  ["M9", 122.500, 194.480],
  ["M9", 122.500, 196.480],
  ["M9", 122.500, 198.480],
  ["M9", 122.500, 200.480],
  ["M9", 112.500, 186.480],
  ["M9", 112.500, 188.480],
  ["M9", 112.500, 190.480],
  ["M9", 112.500, 192.480],
  ["M9", 112.500, 194.480],
  ["M9", 112.500, 196.480],
  ["M9", 112.500, 198.480],
  ["M9", 112.500, 200.480],
  ["M9", 122.500, 236.480],
  ["M9", 122.500, 238.480],
  ["M9", 122.500, 240.480],
  ["M9", 122.500, 242.480],
  ["M9", 122.500, 244.480],
  ["M9", 122.500, 246.480],
  ["M9", 122.500, 248.480],
  ["M9", 122.500, 250.480],
  ["M9", 112.500, 236.480],
  ["M9", 112.500, 238.480],
  ["M9", 112.500, 240.480],
  ["M9", 112.500, 242.480],
  ["M9", 112.500, 244.480],
  ["M9", 112.500, 246.480],
  ["M9", 112.500, 248.480],
  ["M9", 112.500, 250.480],
  ["M9", 122.500, 286.480],
  ["M9", 122.500, 288.480],
  ["M9", 122.500, 290.480],
  ["M9", 122.500, 292.480],
  ["M9", 122.500, 294.480],
  ["M9", 122.500, 296.480],
  ["M9", 122.500, 298.480],
  ["M9", 122.500, 300.480],
  ["M9", 112.500, 286.480],
  ["M9", 112.500, 288.480],
  ["M9", 112.500, 290.480],
  ["M9", 112.500, 292.480],
  ["M9", 112.500, 294.480],
  ["M9", 112.500, 296.480],
  ["M9", 112.500, 298.480],
  ["M9", 112.500, 300.480],
  ["M9", 172.500, 36.480],
  ["M9", 172.500, 38.480],
  ["M9", 172.500, 40.480],
  ["M9", 172.500, 42.480],
  ["M9", 172.500, 44.480],
  ["M9", 172.500, 46.480],
  ["M9", 172.500, 48.480],
  ["M9", 172.500, 50.480],
  ["M9", 162.500, 36.480],
  ["M9", 162.500, 38.480],
  ["M9", 162.500, 40.480],
  ["M9", 162.500, 42.480],
  ["M9", 162.500, 44.480],
  ["M9", 162.500, 46.480],
  ["M9", 162.500, 48.480],
  ["M9", 162.500, 50.480],
  ["M9", 172.500, 86.480],
  ["M9", 172.500, 88.480],
  ["M9", 172.500, 90.480],
  ["M9", 172.500, 92.480],
  ["M9", 172.500, 94.480],
  ["M9", 172.500, 96.480],
  ["M9", 172.500, 98.480],
  ["M9", 172.500, 100.480],
  ["M9", 162.500, 86.480],
  ["M9", 162.500, 88.480],
  ["M9", 162.500, 90.480],
  ["M9", 162.500, 92.480],
  ["M9", 162.500, 94.480],
  ["M9", 162.500, 96.480],
  ["M9", 162.500, 98.480],
  ["M9", 162.500, 100.480],
  ["M9", 172.500, 136.480],
  ["M9", 172.500, 138.480],
  ["M9", 172.500, 140.480],
  ["M9", 172.500, 142.480],
  ["M9", 172.500, 144.480],
  ["M9", 172.500, 146.480],
  ["M9", 172.500, 148.480],
  ["M9", 172.500, 150.480],
  ["M9", 162.500, 136.480],
  ["M9", 162.500, 138.480],
  ["M9", 162.500, 140.480],
  ["M9", 162.500, 142.480],
  ["M9", 162.500, 144.480],
  ["M9", 162.500, 146.480],
  ["M9", 162.500, 148.480],
  ["M9", 162.500, 150.480],
  ["M9", 172.500, 186.480],
  ["M9", 172.500, 188.480],
  ["M9", 172.500, 190.480],
  ["M9", 172.500, 192.480],
  ["M9", 172.500, 194.480],
  ["M9", 172.500, 196.480],
  ["M9", 172.500, 198.480],
  ["M9", 172.500, 200.480],
  ["M9", 162.500, 186.480],
  ["M9", 162.500, 188.480],
  ["M9", 162.500, 190.480],
  ["M9", 162.500, 192.480],
  ["M9", 162.500, 194.480],
  ["M9", 162.500, 196.480],
  ["M9", 162.500, 198.480],
  ["M9", 162.500, 200.480],
  ["M9", 172.500, 236.480],
  ["M9", 172.500, 238.480],
  ["M9", 172.500, 240.480],
  ["M9", 172.500, 242.480],
  ["M9", 172.500, 244.480],
  ["M9", 172.500, 246.480],
  ["M9", 172.500, 248.480],
  ["M9", 172.500, 250.480],
  ["M9", 162.500, 236.480],
  ["M9", 162.500, 238.480],
  ["M9", 162.500, 240.480],
  ["M9", 162.500, 242.480],
  ["M9", 162.500, 244.480],
  ["M9", 162.500, 246.480],
  ["M9", 162.500, 248.480],
  ["M9", 162.500, 250.480],
  ["M9", 172.500, 286.480],
  ["M9", 172.500, 288.480],
  ["M9", 172.500, 290.480],
  ["M9", 172.500, 292.480],
  ["M9", 172.500, 294.480],
  ["M9", 172.500, 296.480],
  ["M9", 172.500, 298.480],
  ["M9", 172.500, 300.480],
  ["M9", 162.500, 286.480],
  ["M9", 162.500, 288.480],
  ["M9", 162.500, 290.480],
  ["M9", 162.500, 292.480],
  ["M9", 162.500, 294.480],
  ["M9", 162.500, 296.480],
  ["M9", 162.500, 298.480],
  ["M9", 162.500, 300.480],
  ["M9", 222.500, 36.480],
  ["M9", 222.500, 38.480],
  ["M9", 222.500, 40.480],
  ["M9", 222.500, 42.480],
  ["M9", 222.500, 44.480],
  ["M9", 222.500, 46.480],
  ["M9", 222.500, 48.480],
  ["M9", 222.500, 50.480],
  ["M9", 212.500, 36.480],
  ["M9", 212.500, 38.480],
  ["M9", 212.500, 40.480],
  ["M9", 212.500, 42.480],
  ["M9", 212.500, 44.480],
  ["M9", 212.500, 46.480],
  ["M9", 212.500, 48.480],
  ["M9", 212.500, 50.480],
  ["M9", 222.500, 86.480],
  ["M9", 222.500, 88.480],
  ["M9", 222.500, 90.480],
  ["M9", 222.500, 92.480],
  ["M9", 222.500, 94.480],
  ["M9", 222.500, 96.480],
  ["M9", 222.500, 98.480],
  ["M9", 222.500, 100.480],
  ["M9", 212.500, 86.480],
  ["M9", 212.500, 88.480],
  ["M9", 212.500, 90.480],
  ["M9", 212.500, 92.480],
  ["M9", 212.500, 94.480],
  ["M9", 212.500, 96.480],
  ["M9", 212.500, 98.480],
  ["M9", 212.500, 100.480],
  ["M9", 222.500, 136.480],
  ["M9", 222.500, 138.480],
  ["M9", 222.500, 140.480],
  ["M9", 222.500, 142.480],
  ["M9", 222.500, 144.480],
  ["M9", 222.500, 146.480],
  ["M9", 222.500, 148.480],
  ["M9", 222.500, 150.480],
  ["M9", 212.500, 136.480],
  ["M9", 212.500, 138.480],
  ["M9", 212.500, 140.480],
  ["M9", 212.500, 142.480],
  ["M9", 212.500, 144.480],
  ["M9", 212.500, 146.480],
  ["M9", 212.500, 148.480],
  ["M9", 212.500, 150.480],
  ["M9", 222.500, 186.480],
  ["M9", 222.500, 188.480],
  ["M9", 222.500, 190.480],
  ["M9", 222.500, 192.480],
  ["M9", 222.500, 194.480],
  ["M9", 222.500, 196.480],
  ["M9", 222.500, 198.480],
  ["M9", 222.500, 200.480],
  ["M9", 212.500, 186.480],
  ["M9", 212.500, 188.480],
  ["M9", 212.500, 190.480],
  ["M9", 212.500, 192.480],
  ["M9", 212.500, 194.480],
  ["M9", 212.500, 196.480],
  ["M9", 212.500, 198.480],
  ["M9", 212.500, 200.480],
  ["M9", 222.500, 236.480],
  ["M9", 222.500, 238.480],
  ["M9", 222.500, 240.480],
  ["M9", 222.500, 242.480],
  ["M9", 222.500, 244.480],
  ["M9", 222.500, 246.480],
  ["M9", 222.500, 248.480],
  ["M9", 222.500, 250.480],
  ["M9", 212.500, 236.480],
  ["M9", 212.500, 238.480],
  ["M9", 212.500, 240.480],
  ["M9", 212.500, 242.480],
  ["M9", 212.500, 244.480],
  ["M9", 212.500, 246.480],
  ["M9", 212.500, 248.480],
  ["M9", 212.500, 250.480],
  ["M9", 222.500, 286.480],
  ["M9", 222.500, 288.480],
  ["M9", 222.500, 290.480],
  ["M9", 222.500, 292.480],
  ["M9", 222.500, 294.480],
  ["M9", 222.500, 296.480],
  ["M9", 222.500, 298.480],
  ["M9", 222.500, 300.480],
  ["M9", 212.500, 286.480],
  ["M9", 212.500, 288.480],
  ["M9", 212.500, 290.480],
  ["M9", 212.500, 292.480],
  ["M9", 212.500, 294.480],
  ["M9", 212.500, 296.480],
  ["M9", 212.500, 298.480],
  ["M9", 212.500, 300.480],
  ["M9", 272.500, 36.480],
  ["M9", 272.500, 38.480],
  ["M9", 272.500, 40.480],
  ["M9", 272.500, 42.480],
  ["M9", 272.500, 44.480],
  ["M9", 272.500, 46.480],
  ["M9", 272.500, 48.480],
  ["M9", 272.500, 50.480],
  ["M9", 262.500, 36.480],
  ["M9", 262.500, 38.480],
  ["M9", 262.500, 40.480],
  ["M9", 262.500, 42.480],
  ["M9", 262.500, 44.480],
  ["M9", 262.500, 46.480],
  ["M9", 262.500, 48.480],
  ["M9", 262.500, 50.480],
  ["M9", 272.500, 86.480],
  ["M9", 272.500, 88.480],
  ["M9", 272.500, 90.480],
  ["M9", 272.500, 92.480],
  ["M9", 272.500, 94.480],
  ["M9", 272.500, 96.480],
  ["M9", 272.500, 98.480],
  ["M9", 272.500, 100.480],
  ["M9", 262.500, 86.480],
  ["M9", 262.500, 88.480],
  ["M9", 262.500, 90.480],
  ["M9", 262.500, 92.480],
  ["M9", 262.500, 94.480],
  ["M9", 262.500, 96.480],
  ["M9", 262.500, 98.480],
  ["M9", 262.500, 100.480],
  ["M9", 272.500, 136.480],
  ["M9", 272.500, 138.480],
  ["M9", 272.500, 140.480],
  ["M9", 272.500, 142.480],
  ["M9", 272.500, 144.480],
  ["M9", 272.500, 146.480],
  ["M9", 272.500, 148.480],
  ["M9", 272.500, 150.480],
  ["M9", 262.500, 136.480],
  ["M9", 262.500, 138.480],
  ["M9", 262.500, 140.480],
  ["M9", 262.500, 142.480],
  ["M9", 262.500, 144.480],
  ["M9", 262.500, 146.480],
  ["M9", 262.500, 148.480],
  ["M9", 262.500, 150.480],
  ["M9", 272.500, 186.480],
  ["M9", 272.500, 188.480],
  ["M9", 272.500, 190.480],
  ["M9", 272.500, 192.480],
  ["M9", 272.500, 194.480],
  ["M9", 272.500, 196.480],
  ["M9", 272.500, 198.480],
  ["M9", 272.500, 200.480],
  ["M9", 262.500, 186.480],
  ["M9", 262.500, 188.480],
  ["M9", 262.500, 190.480],
  ["M9", 262.500, 192.480],
  ["M9", 262.500, 194.480],
  ["M9", 262.500, 196.480],
  ["M9", 262.500, 198.480],
  ["M9", 262.500, 200.480],
  ["M9", 272.500, 236.480],
  ["M9", 272.500, 238.480],
  ["M9", 272.500, 240.480],
  ["M9", 272.500, 242.480],
  ["M9", 272.500, 244.480],
  ["M9", 272.500, 246.480],
  ["M9", 272.500, 248.480],
  ["M9", 272.500, 250.480],
  ["M9", 262.500, 236.480],
  ["M9", 262.500, 238.480],
  ["M9", 262.500, 240.480],
  ["M9", 262.500, 242.480],
  ["M9", 262.500, 244.480],
  ["M9", 262.500, 246.480],
  ["M9", 262.500, 248.480],
  ["M9", 262.500, 250.480],
  ["M9", 272.500, 286.480],
  ["M9", 272.500, 288.480],
  ["M9", 272.500, 290.480],
  ["M9", 272.500, 292.480],
  ["M9", 272.500, 294.480],
  ["M9", 272.500, 296.480],
  ["M9", 272.500, 298.480],
  ["M9", 272.500, 300.480],
  ["M9", 262.500, 286.480],
  ["M9", 262.500, 288.480],
  ["M9", 262.500, 290.480],
  ["M9", 262.500, 292.480],
  ["M9", 262.500, 294.480],
  ["M9", 262.500, 296.480],
  ["M9", 262.500, 298.480],
  ["M9", 262.500, 300.480],
]
