# region members
# repair buffers join no group, and legalization would push those put inside a
# region out of it, so each joins the region it stands in first
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach entry $boxes {
      lassign $entry x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "repair: $joined new cells joined their regions"
}

# buffers behind a net
proc buffer_tree {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[buffer_tree [$output getNet]]
      }
    }
  }
  return $found
}

# remove_buffers without names strips every buffer of the design, the clock
# tree too, so an empty tree is left alone
proc remove_buffer_tree {net} {
  set buffers [buffer_tree $net]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "repair: [llength $buffers] buffers taken out behind [$net getName]"
}

# the net behind a port's own buffer, which is dont_touch and stays
proc past_port_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst isDoNotTouch]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}
