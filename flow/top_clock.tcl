# latency by group
# a partition's registers follow its pin by the latency of its own tree, which
# its slow view gives as max_clock_tree_path (first entry, sharp edge)
proc view_latency {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> latency]} {
    error "latency: no max_clock_tree_path in $lib"
  }
  return $latency
}
set inside_latency(slow) [view_latency [lindex $block_views 0]_slow.lib]
set inside_latency(fast) [view_latency [lindex $block_views 0]_fast.lib]
set inside $inside_latency(slow)

# latest arrival of the rising clock edge at a pin, at one corner
proc arrival {pin {corner slow}} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ \\S+ \\^" [$path tag]]} {
      lappend latest [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $latest]} {
    error "latency: no $corner arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$latest]
}

# latest arrival of data at a pin, at the slow corner
proc data_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [sta::time_sta_ui [$path arrival]]
}

proc group_latencies {{corner slow}} {
  global block_instances inside_latency
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    if {[regexp {^(u_hub\.u_apb|u_hub|u_station\d|u_rdx_hop\d|u_ovl_wrap)} [get_full_name $pin] -> group]} {
      dict lappend groups $group [arrival $pin $corner]
    }
  }
  foreach name $block_instances {
    dict lappend groups $name [expr {[arrival [get_pins $name/clk] $corner] + $inside_latency($corner)}]
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc partition_mean {groups} {
  set values {}
  foreach name $::block_instances {
    lappend values {*}[dict get $groups $name]
  }
  return [mean $values]
}

# a session times one corner's clock arrivals, the slow one unless it loads
# the fast corner alone
proc latency_table {file {corners slow}} {
  set handle [open $file w]
  foreach corner $corners {
    set groups [group_latencies $corner]
    puts $handle [format "%-14s %-5s %6s %9s %9s %9s" group corner pins mean_ps min_ps max_ps]
    foreach group [lsort -dictionary [dict keys $groups]] {
      set values [dict get $groups $group]
      puts $handle [format "%-14s %-5s %6d %9.1f %9.1f %9.1f" $group $corner [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $handle "partition pins count their view's $::inside_latency($corner) ps inside at the $corner corner"
  }
  close $handle
}

# read wrap
# from the pin of u_part0 to the pin of u_part7, against the 480 ps that the
# partition budgets leave the wire
proc wrap_report {file} {
  set worst 0.0
  foreach pin [get_pins u_part0/rdx_out_data*] {
    set far [get_pins [string map {u_part0/rdx_out u_part7/rdx_in} [get_full_name $pin]]]
    set wire [expr {[data_arrival $far] - [data_arrival $pin]}]
    if {$wire > $worst} {
      set worst $wire
      set worst_pin [get_full_name $pin]
    }
  }
  set handle [open $file a]
  puts $handle [format "read wrap: longest wire %.1f ps, from %s" $worst $worst_pin]
  close $handle
}

# trunk nets before global routing
# the trunk's long runs on M4 and M7 carry fewer vias a micron than the leaf
# nets, so once estimated its nets take the trunk's own per-length RC from the
# layer table. a trunk net fans out both ways along the channel, so each load
# is priced as a branch of its own from the driver, and the driver sees the
# wire of every branch as a pi model.
proc estimate_placement_parasitics {} {
  estimate_parasitics -placement
  if {![info exists ::clock_trunk_wire_rc]} {
    return
  }
  set unit_r [dict get $::clock_trunk_wire_rc -resistance]
  set unit_c [dict get $::clock_trunk_wire_rc -capacitance]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_t* [$inst getName]]} {
      continue
    }
    set driver [$inst findITerm Y]
    set origin [$driver getBBox]
    set branches {}
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set length [ord::dbu_to_microns [expr {abs([$box xCenter] - [$origin xCenter])
        + abs([$box yCenter] - [$origin yCenter])}]]
      lappend branches "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {max($length, 0.1)}]
    }
    if {![llength $branches]} {
      continue
    }
    set total 0.0
    foreach {load length} $branches {
      set total [expr {$total + $length}]
    }
    # the branches side by side act as one line of their mean length's
    # resistance shared among them, whose pi model is C/6, 12R/25, 5C/6
    set count [expr {[llength $branches] / 2}]
    set resistance [expr {$unit_r * $total / $count / $count}]
    set capacitance [expr {$unit_c * $total}]
    set driver_pin "[$inst getName]/Y"
    sta::set_pi_model $driver_pin [expr {$capacitance / 6}] [expr {12.0 * $resistance / 25}] \
      [expr {5.0 * $capacitance / 6}]
    foreach {load length} $branches {
      sta::set_elmore $driver_pin $load [expr {$unit_r * $length * $unit_c * $length / 2}]
    }
  }
}
