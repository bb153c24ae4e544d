source $::env(FLOW_DIR)/setup.tcl
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_timing.tcl
package require json

set block [ord::get_db_block]
set work $::env(ECO_WORK)
file mkdir $work
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)

# dont_touch, which the DEF does not carry
set dont_touch [dict create]
set channel [open $::env(ECO_DONT_TOUCH)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(instance|net)\t(.+)$} $line -> kind name]} {
    dict set dont_touch $kind,$name 1
  } elseif {$line ne ""} {
    error "eco report: line not understood in the dont_touch list: $line"
  }
}
close $channel

set setup_case {}
if {[info exists ::env(ECO_SETUP_CASE)]} {
  set setup_case $::env(ECO_SETUP_CASE)
}
set constant_ports {}
if {[info exists ::env(ECO_CONSTANT_PORTS)]} {
  set constant_ports $::env(ECO_CONSTANT_PORTS)
}

# extraction
# the technology LEF gives the cuts no resistance, so each takes the kit's
# value from the platform's RC script, as in the layer RC extraction
set kit_rc [open $tech_rc]
foreach line [split [read $kit_rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $kit_rc
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $work/extracted.spef
read_spef $work/extracted.spef

# the port delays count from the mean clock arrival that the SDC takes when it
# is read, so it is read again on the extracted wires
read_sdc $sdc

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc ff {farads} {
  format %.3f [expr {$farads * 1e15}]
}

proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

proc case_analysis {on} {
  foreach {port value} $::setup_case {
    if {$on} {
      set_case_analysis $value [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}

# the timer's own path report in json, read back as a list of checks
proc checks {path_delay corner count slack_max} {
  set file $::work/paths_${path_delay}_$count.json
  report_checks -path_delay $path_delay -corner $corner -group_path_count $count -endpoint_path_count 1 \
    -slack_max $slack_max -format json -fields {capacitance slew input_pin net} > $file
  set channel [open $file]
  set data [json::json2dict [read $channel]]
  close $channel
  return [dict get $data checks]
}

# the timer names cells plainly, the database escapes the brackets in them
proc db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco report: no instance $name in the layout"
  }
  return $inst
}

proc pin_or_port {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc pin_slack {pin path_delay corner} {
  set ends [find_timing_paths -to [pin_or_port $pin] -path_delay $path_delay -corner $corner]
  if {![llength $ends]} {
    return inf
  }
  format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc pin_slack_of {pin property} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return inf
  }
  format %.2f $slack
}

proc pin_slacks {pin} {
  list [pin_slack_of $pin slack_max] [pin_slack_of $pin slack_min]
}

proc flags {inst iterm {launch 0}} {
  set found {}
  if {$launch} {
    lappend found launch
  }
  if {[dict exists $::dont_touch instance,[$inst getName]]} {
    lappend found dont_touch
  }
  if {[$inst isBlock]} {
    lappend found macro
  }
  if {[$iterm getNet] ne "NULL" && [dict exists $::dont_touch net,[[$iterm getNet] getName]]} {
    lappend found net_dont_touch
  }
  if {![llength $found]} {
    return -
  }
  join $found ,
}

# one stage a cell: its input pin (or clock pin at the launch register) to its
# output pin, with the wire delay into its input, the cell delay, slews, the
# load it drives, the worst setup and hold slack through its output, and where
# it stands
proc stages {check} {
  set points [dict get $check source_path]
  set clock_pin {}
  if {[dict exists $check source_clock_path]} {
    set clock_pin [lindex [dict get $check source_clock_path] end]
  }
  set found {}
  set previous $clock_pin
  set driver {}
  foreach point $points {
    set name [dict get $point instance]
    if {$name ne "" && [dict exists $point capacitance] && $previous ne "" \
        && [dict get $previous instance] eq $name} {
      set inst [db_inst $name]
      set skip [expr {[string length $name] + 1}]
      set wire 0
      if {$driver ne ""} {
        set wire [expr {[dict get $previous arrival] - [dict get $driver arrival]}]
      }
      lappend found [join [list stage [$inst getName] [dict get $point cell] \
        [string range [dict get $previous pin] $skip end] [string range [dict get $point pin] $skip end] \
        [ps $wire] [ps [dict get $previous slew]] [ps [dict get $point slew]] [ff [dict get $point capacitance]] \
        [ps [expr {[dict get $point arrival] - [dict get $previous arrival]}]] \
        {*}[pin_slacks [get_pins [$inst getName]/[string range [dict get $point pin] $skip end]]] \
        {*}[lmap dbu [$inst getLocation] {um $dbu}] \
        [flags $inst [$inst findITerm [string range [dict get $previous pin] $skip end]] [expr {$previous eq $clock_pin}]]] "\t"]
    }
    if {[dict exists $point capacitance]} {
      set driver $point
    }
    set previous $point
  }
  return $found
}

proc endpoint_record {check path_delay corner} {
  set point [lindex [dict get $check source_path] end]
  set pin [dict get $point pin]
  set name [dict get $point instance]
  set cap 0
  set x 0
  set y 0
  set net_flags -
  if {$name ne ""} {
    set inst [db_inst $name]
    set iterm [$inst findITerm [string range $pin [expr {[string length $name] + 1}] end]]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [$inst getLocation] x y
    }
    set port [sta::Pin_liberty_port [get_pins $pin]]
    if {$port ne "NULL"} {
      set cap [sta::LibertyPort_capacitance $port [sta::find_scene fast] min]
    }
    set net_flags [flags $inst $iterm]
  }
  set stages [stages $check]
  set record [join [list endpoint $pin [dict get $check startpoint] [dict get $check path_group] [ps [dict get $check slack]] \
    [pin_slack $pin $path_delay $corner] \
    [ps [dict get $point slew]] [ff $cap] [um $x] [um $y] $net_flags [llength $stages]] "\t"]
  return [list $record {*}$stages]
}

# worst slack of every path group, and how many of its ends miss the target
proc group_records {kind path_delay corner missed} {
  set found {}
  set worst [dict create]
  set under [dict create]
  foreach check [checks $path_delay $corner 1 1e9] {
    dict set worst [dict get $check path_group] [ps [dict get $check slack]]
    dict set under [dict get $check path_group] 0
  }
  foreach check $missed {
    dict incr under [dict get $check path_group]
  }
  dict for {group slack} $worst {
    lappend found [join [list group $kind $group $slack [dict get $under $group]] "\t"]
  }
  return $found
}

# setup at the slow corner
case_analysis 1
set setup_checks [checks max slow $sta::group_path_count_max $setup_target]
set groups [group_records setup max slow $setup_checks]

# hold at the fast corner
# the flow leaves scan_en free so that the shift paths are seen, but it is a
# constant in every mode of sign-off, so its own paths get no hold check
case_analysis 0
foreach port $constant_ports {
  set_false_path -hold -from [get_ports $port]
}
set hold_checks [checks min fast $sta::group_path_count_max $hold_target]
lappend groups {*}[group_records hold min fast $hold_checks]
set setup_lines {}
foreach check $setup_checks {
  lappend setup_lines {*}[endpoint_record $check min fast]
}

# limits
# the timer's table of violators is the only listing it gives, so every line
# of it must be understood
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $work/limits.txt
set limits_file [open $work/limits.txt]
set kind {}
set violations {}
foreach line [split [read $limits_file] "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
    continue
  }
  if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit} $line]} {
    continue
  }
  if {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S*)\s*\(VIOLATED\)$} $line -> pin limit value slack]} {
    lappend violations [list $kind $pin $value $limit]
    continue
  }
  error "eco report: line not understood in the limit report: $line"
}
close $limits_file

proc pin_net {pin} {
  set split [string last / $pin]
  if {$split > 0} {
    set inst [db_inst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  set bterm [$::block findBTerm $pin]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  error "eco report: no pin $pin in the layout"
}

set violation_lines {}
set limit_nets [dict create]
foreach violation $violations {
  lassign $violation kind pin value limit
  set net [pin_net $pin]
  lappend violation_lines [join [list violation $kind $pin $value $limit [$net getName]] "\t"]
  dict set limit_nets [$net getName] $net
}

set slow_scene [sta::find_scene slow]
set net_lines {}
dict for {name net} $limit_nets {
  set driver_pin -
  set driver_master -
  set driver_slew 0
  set x 0
  set y 0
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} {
      lassign [$inst getLocation] pin_x pin_y
    }
    if {[$iterm isOutputSignal]} {
      set driver_pin $pin_name
      set driver_master [[$inst getMaster] getName]
      set x $pin_x
      set y $pin_y
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set slew [get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] slew_max]
          set driver_slew [expr {max($driver_slew, $slew)}]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set port [sta::Pin_liberty_port [get_pins $pin_name]]
      set cap [expr {$port eq "NULL" ? 0 : [sta::LibertyPort_capacitance $port $slow_scene max]}]
      lappend loads [join [list load $pin_name [[$inst getMaster] getName] [um $pin_x] [um $pin_y] [ff $cap]] "\t"]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_pin [$bterm getName]
      set x [$box xCenter]
      set y [$box yCenter]
    } else {
      lappend loads [join [list load [$bterm getName] - [um [$box xCenter]] [um [$box yCenter]] 0.000] "\t"]
    }
  }
  set net_flags {}
  if {[$net getSigType] eq "CLOCK"} {
    lappend net_flags clock
  }
  if {[dict exists $dont_touch net,$name]} {
    lappend net_flags dont_touch
  }
  if {![llength $net_flags]} {
    set net_flags -
  }
  lappend net_lines [join [list net $name $driver_pin $driver_master [um $x] [um $y] \
    [format %.2f $driver_slew] [ff [sta::Net_capacitance [get_nets $name] $slow_scene max]] \
    [join $net_flags ,] [llength $loads]] "\t"] {*}$loads
}

# setup slack of the hold ends, in the mode of the setup report
case_analysis 1
set hold_lines {}
foreach check $hold_checks {
  lappend hold_lines {*}[endpoint_record $check max slow]
}
case_analysis 0

# slvt share, counted as at placement
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [regexp {^(TAPCELL|DECAP)} $master]} {
    continue
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  }
}

# report
set file $::env(ECO_REPORT)
set report [open $file.part w]
puts $report "eco_report\t1"
puts $report "level\t$level"
puts $report "target\tsetup\t$setup_target"
puts $report "target\thold\t$hold_target"
puts $report "slvt\t$cells\t$slvt\t$tech_slvt_max_share"
foreach pattern $tech_dont_use {
  puts $report "dont_use\t$pattern"
}
foreach lib $tech_slow_libs {
  puts $report "library\tslow\t$lib"
}
foreach lib $tech_fast_libs {
  puts $report "library\tfast\t$lib"
}
foreach {section lines} [list groups $groups setup $setup_lines hold $hold_lines limits $violation_lines nets $net_lines] {
  set records [llength [lsearch -all -regexp $lines {^(group|endpoint|violation|net)\t}]]
  puts $report "section\t$section\t$records"
  foreach line $lines {
    puts $report $line
  }
}
puts $report end
close $report
file rename -force $file.part $file
puts "eco report: [llength $setup_checks] setup and [llength $hold_checks] hold ends under target, [llength $violations] limit violations"
