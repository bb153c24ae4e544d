set core_period 925.9
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]

# sign-off holds scan_en through SCAN_EN, while the flow leaves it free so that
# repair also sees the shift paths. Free, its input delay counts from the core
# clock, so its paths into the apb registers are bounded like a crossing.
if {[info exists ::env(SCAN_EN)]} {
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
} else {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks apb_clk]
}

source [file join [file dirname [info script]] tracker.common.sdc]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {smp_in_valid smp_in_data[*]}]
set_load 4 [all_outputs]
set_load 10 [get_ports {loop_err[*] loop_err_valid}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# sample port
set_input_delay {*}$core -max 370 [get_ports {smp_in_valid smp_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_in_valid smp_in_data[*]}]
set_output_delay {*}$core -max 370 [get_ports {smp_out_valid smp_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {smp_out_valid smp_out_data[*]}]

# loop error
set_output_delay {*}$core -max 500 [get_ports {loop_err[*] loop_err_valid}]
set_output_delay {*}$core -min 0 [get_ports {loop_err[*] loop_err_valid}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan, with chain 17 on the apb clock
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_in[17]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_out[17]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[17]}]
