set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_pclk]

# scan_en is held at 1, so every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tracker.common.sdc]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {loop_err[*] loop_err_valid}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# every port at 40% of the shift period, against the clock of its own domain
set port_budget [expr {0.4 * $shift_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[17]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[17]}]
set core_inputs [get_ports {smp_in_valid smp_in_data[*] scan_en}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
set core_inputs [concat $core_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports {smp_out_valid smp_out_data[*] loop_err[*] loop_err_valid}]
set core_outputs [concat $core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]

set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max $port_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $port_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
