source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

set stage $::env(SLACK_STAGE)
set corners {ss ff}
if {$stage eq "1_synth"} {
  read_platform $corners
  read_verilog $block_dir/1_synth.v
  link_design $design
} else {
  open_stage $block_dir/$stage.odb $corners
}

# CLOCKS AND WIRES
# Before the tree, clocks are ideal and the port budgets count from the clock edge. After it, the SDC reads the
# registers' mean arrival.
if {$stage ni {1_synth 4_place}} {
  set ::clock_tree_built 1
}
read_constraints $func_sdc
set_flow_rc
switch $stage {
  1_synth {}
  4_place -
  5_cts {
    estimate_parasitics -placement
  }
  6_groute {
    estimate_parasitics -global_routing
  }
  7_route {
    # The technology LEF gives the cuts no resistance, so extraction would leave every via out. They get the
    # platform's figures from its setRC.tcl, and V9 that of V8.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
    write_spef $block_dir/reports/$stage.spef
    read_spef $block_dir/reports/$stage.spef
  }
  default {
    error "no slack report for stage $stage"
  }
}

# SLACK
set stream [open $block_dir/reports/$stage.slack w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $stream [format "%s %s %.1f %.1f" $stage $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $stream
puts [exec cat $block_dir/reports/$stage.slack]
