set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set tech $::env(FLOW_TECH)
set sdc $::env(FLOW_SDC)
set stage $::env(MARGIN_STAGE)
set reports $::env(MARGIN_OUT)

source $tech/tech.tcl
source $tech/$level.layers.tcl
set_thread_count 4

# libraries and hardened blocks
foreach lef $tech_lefs {
  read_lef $lef
}
set block_views {}
if {[info exists ::env(FLOW_BLOCKS)]} {
  set block_views $::env(FLOW_BLOCKS)
}
foreach view $block_views {
  read_lef $view.lef
}
define_corners slow fast
foreach lib $tech_slow_libs {
  read_liberty -corner slow $lib
}
foreach view $block_views {
  read_liberty -corner slow ${view}_slow.lib
}
foreach lib $tech_fast_libs {
  read_liberty -corner fast $lib
}
foreach view $block_views {
  read_liberty -corner fast ${view}_fast.lib
}

# stage state
# each stage is timed as the flow estimated it when the stage was written
switch $stage {
  place {
    read_db $out/4_place.odb
    source $::env(FLOW_DIR)/load_timing.tcl
    estimate_parasitics -placement
  }
  cts {
    read_db $out/5_cts.odb
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/load_timing.tcl
    set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
    source $::env(FLOW_ESTIMATE_HOOK)
    if {[llength $block_views]} {
      source $::env(FLOW_DIR)/top_clock.tcl
      estimate_placement_parasitics
    } else {
      estimate_parasitics -placement
    }
    read_sdc $sdc
  }
  global_route {
    read_db $out/5_cts.odb
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/load_timing.tcl
    set_routing_layers -signal ${layer_signal_min}-${layer_signal_max} -clock M4-${layer_signal_max}
    foreach hook {FLOW_PLACE_HOOK FLOW_CTS_HOOK} {
      if {[info exists ::env($hook)] && $::env($hook) ne ""} {
        source $::env($hook)
      }
    }
    global_route
    estimate_parasitics -global_routing
    read_sdc $sdc
  }
  signoff {
    read_db $out/final.odb
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/load_timing.tcl
    read_spef $::env(MARGIN_SPEF)
    read_sdc $sdc
    report_parasitic_annotation
  }
  default {
    error "stage_margins: unknown stage $stage"
  }
}

# endpoint slacks
# setup is taken with scan_en low, since shift runs at the scan clock's rate
file mkdir $reports
report_checks -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
  -format end > $reports/$stage.hold.rpt
report_worst_slack -min > $reports/$stage.summary.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -format end > $reports/$stage.setup.rpt
report_worst_slack -max >> $reports/$stage.summary.rpt
puts "stage_margins: $stage written"
