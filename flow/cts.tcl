source $::env(FLOW_DIR)/setup.tcl
read_db $out/4_place.odb
source $::env(FLOW_DIR)/load_timing.tcl

set block [ord::get_db_block]
file mkdir $out/reports

# port buffers
# every switching port meets a buffer of its own, next to its pin
buffer_ports
detailed_placement

# later setup repair removed two of them, so every instance on a port's net
# is kept as it is
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend port_cells [[$iterm getInst] getName]
  }
}
set_dont_touch [get_cells [lsort -unique $port_cells]]
puts "cts: [llength [lsort -unique $port_cells]] port buffers kept"

# input capture registers in SLVT
# an input is timed from the mean register arrival, so a register that takes
# it straight from the port has setup and hold squeezed by the early and late
# spread of the whole tree. the SLVT flop's shorter setup time leaves room for
# the delay cells that mend its hold. the larger scan flops need up to 10 ps
# more setup, so every capture register is a single-drive flop, kept from
# resizing from here on
set data_inputs [get_ports {ovl_in_* rdx_in_data* smp_in_* det_gain* offset* rst_n}]
set capture_registers {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -levels 3] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    continue
  }
  lappend capture_registers [get_full_name $cell]
  regsub {^SDFHx[234]_} [[$inst getMaster] getName] SDFHx1_ master
  if {[regsub {^(S?DF\w+_ASAP7_75t)_(L|R|SL)$} $master {\1_SL} twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
}
set_dont_touch [get_cells $capture_registers]
puts "cts: [llength $capture_registers] input capture registers in SLVT"

# clock wires
# the tree is routed on M4 to M6 but reaches its pins through vias, which make
# up most of its resistance, so the layer table's per-length clock RC, fitted
# on the routed level's clock nets, prices it rather than one layer's
set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
source $::env(FLOW_ESTIMATE_HOOK)
estimate_parasitics -placement

# sram port registers
# write address, data, mask and enable feed wclk's port, read address and
# enable feed rclk's, and the registers that capture the read data belong to
# rclk's port too
proc port_registers {inst inputs outputs} {
  set cells {}
  foreach pattern $inputs {
    foreach pin [get_pins -quiet [get_full_name $inst]/$pattern] {
      foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
        lappend cells [get_full_name $cell]
      }
    }
  }
  foreach pattern $outputs {
    foreach pin [get_pins -quiet [get_full_name $inst]/$pattern] {
      foreach cell [get_fanout -from $pin -endpoints_only -only_cells] {
        lappend cells [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $cells]
}

set sram_ports {}
foreach inst [get_cells -hierarchical -filter "ref_name == $tech_sram"] {
  set name [get_full_name $inst]
  dict set sram_ports $name wclk [port_registers $inst {waddr_in* wdata_in* wmask_in* wen_in} {}]
  dict set sram_ports $name rclk [port_registers $inst {raddr_in* ren_in} {rdata_out*}]
}

# sram clocks off the tree
# left on the clock net, the memories would get a macro tree of their own that
# runs well ahead of the registers they exchange data with
dict for {name ports} $sram_ports {
  foreach pin [dict keys $ports] {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}

# clock tree
# wide spacing on every level of the tree keeps coupling, and with it the gap
# between early and late clock arrival, small. inputs are timed against the
# mean register arrival, so that gap comes straight off their hold slack
set_cts_config -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# 55 ps at SS leaves room under the 60 ps limit on register clock pins at TT
clock_tree_synthesis -max_skew 20 -max_sink_slew 55 -apply_ndr full -sink_clustering_size 64

# tree queries
proc clock_iterm {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_net_of {name} {
  set iterm [clock_iterm $name]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc parent_net {net} {
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cts: [$driver getName] has no input net"
}

proc busiest_leaf {registers} {
  set count {}
  foreach name $registers {
    set net [clock_net_of $name]
    if {$net ne "NULL"} {
      dict incr count [$net getName]
    }
  }
  if {[dict size $count] == 0} {
    return "NULL"
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  return [[ord::get_db_block] findNet $name]
}

# a buffer of its own under the parent of a leaf
proc early_branch {leaf iterms pins location} {
  set parent [parent_net $leaf]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $parent
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$parent getName] -load_pins $pins \
    -location $location -buffer_name clkbuf_early
}

# sram clocks onto the register tree
# each clock pin gets its own buffer under the parent of the leaf that clocks
# most of its port registers, placed beside that leaf's buffer. lightly loaded,
# it clocks the memory a little ahead of those registers, so the 50 ps input
# hold of the memory costs fewer delay cells
dict for {name ports} $sram_ports {
  dict for {pin registers} $ports {
    set leaf [busiest_leaf $registers]
    if {$leaf eq "NULL"} {
      error "cts: no register clocked next to $name/$pin"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm connect $leaf
    set driver [[[$leaf getFirstOutput] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$driver xMin]] [ord::dbu_to_microns [$driver yMin]]]
    early_branch $leaf [list $iterm] [get_pins $name/$pin] $location
    puts "cts: $name/$pin under [[parent_net $leaf] getName] ([llength $registers] registers at the port)"
  }
}

# constraints behind the tree
# port budgets count from the mean register arrival, which exists only now
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc

# repair
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $stage_margin($level,cts,setup)
detailed_placement
estimate_parasitics -placement
# at least the 4 ps that the routed layout keeps for flat timing
repair_timing -hold -hold_margin [expr {max($stage_margin($level,cts,hold), 4)}]
detailed_placement
check_placement -verbose

write_db $out/5_cts.odb

# reports
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $out/reports/5_cts_skew.rpt
report_clock_skew -hold -corner fast >> $out/reports/5_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $out/reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $out/reports/5_cts_hold.rpt
report_worst_slack -max > $out/reports/5_cts_summary.rpt
report_tns -max >> $out/reports/5_cts_summary.rpt
report_worst_slack -min >> $out/reports/5_cts_summary.rpt
report_tns -min >> $out/reports/5_cts_summary.rpt
report_design_area >> $out/reports/5_cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/5_cts_summary.rpt
