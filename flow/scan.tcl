source $::env(FLOW_DIR)/setup.tcl
read_db $out/2_pdn.odb
source $::env(FLOW_DIR)/load_timing.tcl
source $out/outline.tcl

set block [ord::get_db_block]
set db [ord::get_db]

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

# scan flop swap
# each DFFHQN becomes the SDFH of the same drive and vt. both have only QN, so
# the chains invert at every stage.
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
  odb::dbInst_destroy $inst
  $twin rename $name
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
global_connect

# first placement for stitching
global_placement -density 0.65

# chain stitching
# one chain per half of the flops, split at the median x. each half is walked in
# vertical strips, up and down in turn, from the middle of the lower edge where
# the scan ports are.
set strip 5.0
set entries {}
foreach inst $swapped {
  set box [$inst getBBox]
  lappend entries [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] $inst]
}
set entries [lsort -real -index 0 $entries]
set half [expr {[llength $entries] / 2}]
set middle [expr {$outline_die_width_um / 2}]
set halves [list [lreverse [lrange $entries 0 [expr {$half - 1}]]] [lrange $entries $half end]]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered {}
  foreach entry [lindex $halves $chain] {
    lassign $entry x y inst
    set column [expr {int(abs($x - $middle) / $strip)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $key $inst]
  }
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set previous [port_net scan_in\[$chain\]]
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }

  # the port buffer that held scan_out low now drives the chain's end
  set out_net [port_net scan_out\[$chain\]]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $previous
  } elseif {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    error "scan: scan_out\[$chain\] is driven by [[$driver getMaster] getName], expected a port buffer"
  }
  puts "scan: chain $chain stitched through [llength $ordered] flops"
}

# ties left without loads
foreach inst [$block getInsts] {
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
global_connect

write_db $out/3_scan.odb
