read_db $::env(FLOW_DB)

# every instance, taps, fill and decaps too, with its supply pins
write_verilog -include_pwr_gnd $::env(FLOW_NETLIST)
