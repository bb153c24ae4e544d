# applies the placement file of flow/placement.py (partition) or
# flow/top_placement.py (top): its macro lines with place_macro, its pin lines
# with place_pin, in the order of the file. the places are computed there; the
# floorplan stages only take them.
#   macro <instance> <x um> <y um> <orientation>
#   pin <port> <layer> <x um> <y um> <edge>

proc read_placement {path} {
  set macros {}
  set pins {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    switch -- [lindex $words 0] {
      macro {
        if {[llength $words] != 5} {
          error "floorplan: $path:$number: a macro line has 5 words: $line"
        }
        lappend macros [lrange $words 1 end]
      }
      pin {
        if {[llength $words] != 6} {
          error "floorplan: $path:$number: a pin line has 6 words: $line"
        }
        lappend pins [lrange $words 1 end]
      }
      default {
        error "floorplan: $path:$number: neither a macro nor a pin: $line"
      }
    }
  }
  close $file
  return [list $macros $pins]
}

# places the macros, held FIRM, and returns their names. every instance of the
# master must have a line.
proc apply_macros {macros master} {
  set block [ord::get_db_block]
  set names {}
  foreach entry $macros {
    lassign $entry name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "floorplan: placement names $name, which the design lacks"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "floorplan: placement names $name, a [[$inst getMaster] getName], not a $master"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend names $name
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [lsearch -exact $names [$inst getName]] < 0} {
      error "floorplan: $master instance [$inst getName] has no place in the placement file"
    }
  }
  return $names
}

proc apply_pins {pins} {
  foreach entry $pins {
    lassign $entry name layer x y edge
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "floorplan: placement names port $name, which the design lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}
