# decap cells
# every gap takes decap before detailed routing, so that the router sees
# their M1 shapes, and gaps narrower than the smallest decap take a filler.
# every second decap cell of each row comes out again, which leaves free sites
# spread over the rows for the stages after routing; finish fills what is
# left. the fillers stay, since repair on extracted wires fills the gaps
# again after each round from the fill masters that it finds in the design.
proc decap_masters {} {
  set masters {}
  foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
      lappend masters DECAPx${size}_ASAP7_75t_$vt
    }
  }
  return $masters
}

proc decap_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAPx* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_decap {} {
  set spacers [lmap vt {R L SL} {string cat FILLERxp5_ASAP7_75t_ $vt}]
  filler_placement -prefix DECAP_ [concat [decap_masters] $spacers]
  set rows [dict create]
  foreach inst [decap_cells] {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
  set removed 0
  dict for {y cells} $rows {
    set index 0
    foreach cell [lsort -integer -index 0 $cells] {
      if {$index % 2} {
        odb::dbInst_destroy [lindex $cell 1]
        incr removed
      }
      incr index
    }
  }
  global_connect
  puts "decap: [llength [decap_cells]] decap cells kept, $removed taken out again to leave free sites"
}

# decap and fillers that overlap a box around each named cell come out, so
# that the cell can be legalized there
proc clear_decap {names {margin_um 2.0}} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin_um]
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match {DECAPx*} [[$inst getMaster] getName]] && ![string match {FILLER*} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "decap: $removed decap and filler cells taken out around [llength $names] cells"
  return $removed
}

# count and capacitance by the table of flow/decap_cap.txt
proc decap_report {file} {
  set table [dict create]
  set handle [open $::env(FLOW_DIR)/decap_cap.txt]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2 && ![string match #* $line]} {
      dict set table [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  set counts [dict create]
  set total 0.0
  foreach inst [decap_cells] {
    set master [[$inst getMaster] getName]
    if {![dict exists $table $master]} {
      error "decap: no capacitance for $master in decap_cap.txt"
    }
    dict incr counts $master
    set total [expr {$total + [dict get $table $master]}]
  }
  set handle [open $file w]
  puts $handle [format "%-24s %7s %12s" master cells capacitance_pF]
  foreach master [lsort [dict keys $counts]] {
    set count [dict get $counts $master]
    puts $handle [format "%-24s %7d %12.3f" $master $count [expr {$count * [dict get $table $master] / 1000.0}]]
  }
  puts $handle [format "%-24s %7d %12.3f" total [llength [decap_cells]] [expr {$total / 1000.0}]]
  close $handle
}
