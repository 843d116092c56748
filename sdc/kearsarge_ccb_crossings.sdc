# REGISTER REQUEST INTO CORE_CLK
# The request is a level from an apb_clk flop into a two-stage synchronizer. Only its
# wire is bounded, to one core period, so the synchronizer keeps its full settling cycle.
set_max_delay 941 -ignore_clock_latency -to [get_pins u_reg_cdc.u_request_sync.first_stage*/D]
# Hold is not checked into the synchronizer, whose capture edge is unrelated to the launch.
set_false_path -hold -to [get_pins u_reg_cdc.u_request_sync.first_stage*/D]

# The held address, strobes and write data stay still from before the request rises until
# after the acknowledge falls, and core_clk samples them only once the synchronized request
# is seen. They are bounded to one core period, well inside the two synchronizer cycles.
set_max_delay 941 -ignore_clock_latency -from [get_cells {held_write* held_target* held_word* held_strobe* held_wdata*}] -to [get_clocks core_clk]
# No hold check on the held fields, which do not change while core_clk samples them.
set_false_path -hold -from [get_cells {held_write* held_target* held_word* held_strobe* held_wdata*}] -to [get_clocks core_clk]

# ACKNOWLEDGE INTO APB_CLK
# The acknowledge is a level from a core_clk flop into a two-stage synchronizer.
set_max_delay 941 -ignore_clock_latency -to [get_pins u_apb_slave.u_acknowledge_sync.first_stage*/D]
# Hold is not checked into the synchronizer, whose capture edge is unrelated to the launch.
set_false_path -hold -to [get_pins u_apb_slave.u_acknowledge_sync.first_stage*/D]

# The held read data is loaded before the acknowledge rises and is read by apb_clk only
# after the synchronized acknowledge is seen.
set_max_delay 941 -ignore_clock_latency -from [get_cells held_rdata*] -to [get_clocks apb_clk]
# No hold check on the held read data, which does not change while apb_clk samples it.
set_false_path -hold -from [get_cells held_rdata*] -to [get_clocks apb_clk]

# CORE RESET STATE INTO APB_CLK
# The stretched core reset is a level from a core_clk flop into a two-stage synchronizer.
set_max_delay 941 -ignore_clock_latency -to [get_pins u_apb_slave.u_core_reset_state_sync.first_stage*/D]
# Hold is not checked into the synchronizer, whose capture edge is unrelated to the launch.
set_false_path -hold -to [get_pins u_apb_slave.u_core_reset_state_sync.first_stage*/D]
