source $::env(FLOW_DIR)/setup.tcl
read_db $::env(GATE_DB)

set failures 0

proc gate {name count detail} {
  global failures
  if {$count == 0} {
    puts "pass  $name"
  } else {
    puts "FAIL  $name: $count $detail"
    incr failures
  }
}

# constraints and endpoints
# the log between the markers is read afterwards: every warning while the sdc
# is read, and every line of check_setup, counts as a fault
puts "gate-sdc-begin"
source $::env(FLOW_DIR)/load_timing.tcl
foreach extra [split [expr {[info exists ::env(GATE_EXTRA_SDC)] ? $::env(GATE_EXTRA_SDC) : ""}]] {
  read_sdc $extra
}
puts "gate-sdc-end"
report_worst_slack -max
report_worst_slack -min
puts "gate-setup-begin"
check_setup -verbose -unconstrained_endpoints
puts "gate-setup-end"

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "  $name is not placed"
    incr illegal
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "  $name lies outside the die"
    incr illegal
  }
  set grid [[$block getTech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "  $name is off the manufacturing grid"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}
if {[llength $macros] == 0} {
  puts "  no macro found"
  incr illegal
}
gate "macros legal ([llength $macros])" $illegal "macro faults"

# supplies
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$open_supply < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_supply
    }
  }
}
gate "every supply pin connected" $open_supply "supply pins without a supply net"

if {$failures > 0} {
  puts "gate checks: $failures failed"
  exit 1
}
puts "gate checks: all passed"
