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
set inside [view_latency [lindex $block_views 0]_slow.lib]

# latest arrival of the rising clock edge at a pin, at the slow corner
proc arrival {pin} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^} [$path tag]]} {
      lappend latest [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return [tcl::mathfunc::max {*}$latest]
}

# latest arrival of data at a pin, at the slow corner
proc data_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [sta::time_sta_ui [$path arrival]]
}

proc group_latencies {} {
  global block_instances inside
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    if {[regexp {^(u_hub\.u_apb|u_hub|u_station\d|u_rdx_hop\d|u_ovl_wrap)} [get_full_name $pin] -> group]} {
      dict lappend groups $group [arrival $pin]
    }
  }
  foreach name $block_instances {
    dict lappend groups $name [expr {[arrival [get_pins $name/clk]] + $inside}]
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

proc latency_table {file} {
  set groups [group_latencies]
  set handle [open $file w]
  puts $handle [format "%-14s %6s %9s %9s %9s" group pins mean_ps min_ps max_ps]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    puts $handle [format "%-14s %6d %9.1f %9.1f %9.1f" $group [llength $values] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $handle "partition pins count their view's $::inside ps inside"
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
