read_db $::env(FLOW_DB)

# tap and other cells without signal pins have no timing model and no logic,
# so they are left out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(FLOW_NETLIST)
