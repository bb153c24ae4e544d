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
