source $::env(FLOW_DIR)/setup.tcl
read_db $out/1_floorplan.odb
source $::env(FLOW_DIR)/load_timing.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M1 rails get a twin on M2, through which the via stacks reach M5
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
# M5 straps cross the memories' M4 rails at a finer pitch than the core's and
# join the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tech_sram \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_pdn.odb
