proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# each DFFHQN becomes the SDFH of the same drive and vt. both have only QN, so
# the chains invert at every stage.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set clock [net_of $inst CLK]
    set data [net_of $inst D]
    set output [net_of $inst QN]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}__scan"]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $twin rename $name
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    [$twin findITerm CLK] connect $clock
    [$twin findITerm D] connect $data
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}__qn"]
    }
    [$twin findITerm QN] connect $output
    [$twin findITerm SE] connect $scan_enable
    lappend swapped $twin
  }
  puts "scan: [llength $swapped] flops swapped to scan flops"

  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
      error "scan: flop [$inst getName] of [[$inst getMaster] getName] has no scan twin"
    }
  }
  return $swapped
}

# the port buffer that held scan_out low now drives the chain's end
proc end_chain {chain last} {
  set block [ord::get_db_block]
  set out_net [port_net scan_out\[$chain\]]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $last
  } elseif {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $last
  } else {
    error "scan: scan_out\[$chain\] is driven by [[$driver getMaster] getName], expected a port buffer"
  }
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
