source $::env(FLOW_DIR)/setup.tcl
read_db $out/2_pdn.odb
source $::env(FLOW_DIR)/load_timing.tcl
source $out/outline.tcl
source $::env(FLOW_DIR)/scan_procs.tcl

set block [ord::get_db_block]

# scan flop swap
# the swap hangs the scan enables on the pin net of scan_en, which is
# dont_touch, so they are moved behind its port buffer afterwards
set enable_net [port_net scan_en]
$enable_net setDoNotTouch 0
set swapped [swap_scan_flops]
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getInst] isDoNotTouch]} {
    set enable_buffer_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach inst $swapped {
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $enable_buffer_net
}
$enable_net setDoNotTouch 1
global_connect

# first placement for stitching
global_placement -density 0.65

# clock of each flop
# followed back through clock gates and buffers to its port
proc clock_port {inst} {
  set net [net_of $inst CLK]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set net [net_of $driver CLK] }
      BUF* - HB* { set net [net_of $driver A] }
      default { break }
    }
  }
  error "scan: no clock port found for [$inst getName]"
}

set chain_of [dict create clk $scan_core_chain apb_pclk $scan_apb_chain]
set members [dict create $scan_core_chain {} $scan_apb_chain {}]
foreach inst $swapped {
  set port [clock_port $inst]
  if {![dict exists $chain_of $port]} {
    error "scan: [$inst getName] is clocked from $port, which has no chain"
  }
  dict lappend members [dict get $chain_of $port] $inst
}

# chain stitching
# flops in the hub are walked in vertical strips, up and down in turn, from
# the scan ports at the left edge. the core chain then runs out along the lower
# half of the horizontal channel and comes back over its upper half and the
# vertical channels, so it ends beside the hub as well.
set strip 5.0
set hub_right [expr {[lindex $block_x 0] - $block_halo}]
set channel_middle [expr {($outline_core_margin_um + $outline_block_y_um) / 2}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

dict for {chain flops} $members {
  set hub {}
  set outbound {}
  set inbound {}
  foreach inst $flops {
    lassign [location $inst] x y
    if {$x < $hub_right} {
      set column [expr {int(($x - $outline_core_margin_um) / $strip)}]
      lappend hub [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    } elseif {$y < $channel_middle} {
      lappend outbound [list $x $inst]
    } else {
      lappend inbound [list $x $inst]
    }
  }
  set hub [lsort -integer -index 0 [lsort -real -index 1 $hub]]
  set ordered [concat \
    [lmap entry $hub {lindex $entry 2}] \
    [lmap entry [lsort -real -index 0 $outbound] {lindex $entry 1}] \
    [lmap entry [lsort -real -decreasing -index 0 $inbound] {lindex $entry 1}]]

  # a chain must not end on the first stage of a synchronizer, whose input is
  # asynchronous, so the last flop that is none goes to the end instead
  set index [llength $ordered]
  while {[incr index -1] >= 0 && [string match *_sync.first_stage* [[lindex $ordered $index] getName]]} {}
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

  set previous [port_net scan_in\[$chain\]]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }

  # the end is gated with scan_en, so that scan_out stays 0 in functional mode
  # as the interface gives it
  set last [lindex $ordered end]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
  $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block scan_out_gate_${chain}_out]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_buffer_net
  [$gate findITerm Y] connect $gated
  end_chain $chain $gated
  puts "scan: chain $chain stitched through [llength $ordered] flops,\
    [llength $hub] in the hub, ending on [[lindex $ordered end] getName]"
}

# chain heads
# the top's scan inputs had no load when the port buffers went in, so each
# gets its buffer now, beside its pin
foreach chain [list $scan_core_chain $scan_apb_chain] {
  set net [port_net scan_in\[$chain\]]
  set box [[$block findBTerm scan_in\[$chain\]] getBBox]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain \
    -location [list [expr {$outline_core_margin_um + 0.5}] [ord::dbu_to_microns [$box yCenter]]]
  set head [[lindex [$net getITerms] 0] getInst]
  set_dont_touch [get_cells [$head getName]]
  $net setDoNotTouch 1
  [port_net scan_out\[$chain\]] setDoNotTouch 1
}

# ties left without loads
remove_idle_ties
global_connect

write_db $out/3_scan.odb
