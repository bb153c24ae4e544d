set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has only a typical view, so its delays carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# clock domain crossings
# every crossing is bounded to one core period, within which it must settle,
# and has no hold check, since the two clocks keep no phase to each other
set crossing_bound 925.9

# rst_n is asynchronous and enters only the first stage of its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_cells *u_core_reset_sync*first_stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells *u_core_reset_sync*first_stage*]

# apb_presetn is asynchronous and enters only the first stage of its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_presetn] -to [get_cells *u_apb_reset_sync*first_stage*]
set_false_path -hold -from [get_ports apb_presetn] -to [get_cells *u_apb_reset_sync*first_stage*]

# the set request crosses into a two-stage synchronizer of the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_cells *u_request_sync*first_stage*]
set_false_path -hold -from [get_clocks apb_clk] -to [get_cells *u_request_sync*first_stage*]

# the acknowledge and set-wanted levels cross into two-stage synchronizers of the apb side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {*u_acknowledge_sync*first_stage* *u_wanted_sync*first_stage*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {*u_acknowledge_sync*first_stage* *u_wanted_sync*first_stage*}]

# the held set is stable while the request is high and is read by the core only
# at the rise of its synchronized request
set held_set [get_cells {*held_bypass* *held_window* *held_gain* *held_det_gain*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_set -to [get_clocks core_clk]
set_false_path -hold -from $held_set -to [get_clocks core_clk]
