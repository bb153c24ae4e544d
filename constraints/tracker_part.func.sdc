set core_period 925.9
create_clock -name core_clk -period $core_period [get_ports clk]

# sign-off holds scan_en through SCAN_EN, while the flow leaves it free so that
# repair also sees the shift paths
if {[info exists ::env(SCAN_EN)]} {
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
}

source [file join [file dirname [info script]] tracker_part.common.sdc]

# port drivers and loads
# the timing views are written with VIEW_WITHOUT_DRIVERS set, because a view
# would otherwise count the clock port's driver into every arc
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {smp_in_valid smp_in_data[*]}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# sample port
set_input_delay {*}$core -max 450 [get_ports {smp_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_in_data[*]}]
set_input_delay {*}$core -max 630 [get_ports smp_in_valid]
set_input_delay {*}$core -min 0 [get_ports smp_in_valid]
set_output_delay {*}$core -max 450 [get_ports {smp_out_valid smp_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {smp_out_valid smp_out_data[*]}]

# neighbour exchanges, detector, offset and reset
set strip_inputs [get_ports {ovl_in_valid ovl_in_data[*] rdx_in_data[*] det_gain[*] offset[*] rst_n}]
set strip_outputs [get_ports {ovl_out_valid ovl_out_data[*] rdx_out_data[*] det_err[*] det_valid}]
set_input_delay {*}$core -max 700 $strip_inputs
set_input_delay {*}$core -min 0 [get_ports {ovl_in_valid ovl_in_data[*] rdx_in_data[*] offset[*] rst_n}]
set_output_delay {*}$core -max 730 $strip_outputs
set_output_delay {*}$core -min 0 $strip_outputs

# the detector weights come only from the hub's register, through the
# broadcast's repeaters, and reach even u_part0 about 60 ps after the mean
# clock arrival at FF. half of that is their minimum, so that the partition
# puts no hold cells on the weights that the setup path across the strip
# would pay for
set_input_delay {*}$core -min 30 [get_ports {det_gain[*]}]

# scan
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
