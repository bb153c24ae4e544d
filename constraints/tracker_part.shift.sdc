set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports clk]

# scan_en is held at 1, so every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tracker_part.common.sdc]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port at 40% of the shift period
set port_budget [expr {0.4 * $shift_period}]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $port_budget $data_inputs
set_input_delay {*}$core -min 0 $data_inputs

# the detector weights keep the minimum of the func mode, since their capture
# registers check hold on the data pin in shift too
set_input_delay {*}$core -min 30 [get_ports {det_gain[*]}]
set_output_delay {*}$core -max $port_budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
