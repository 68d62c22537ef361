# Hold repair of the top on its global routes at both corners. Global routing repairs at SS alone, and on top-27 the
# balance there and the routes' own delays left over 400 hold misses at FF in func (-40.6 ps at upd_rsp_data), which
# no stage repaired. As in the tree's hold sessions (flow/colugo_fib/hold.tcl), axi_clk is taken out of the
# constraints here, because with both corners loaded its latency mixes them; its registers are then clocked by clk
# through the divider's gate, which keeps their hold paths timed.
source $::env(SCRIPTS_DIR)/load.tcl

set in [open $::env(RESULTS_DIR)/5_1_grt_pre_hold.sdc]
set lines [split [read $in] "\n"]
close $in
set out [open $::env(RESULTS_DIR)/5_1_grt_core.sdc w]
foreach line $lines {
  if {![string match *axi_clk* $line]} {
    puts $out $line
  }
}
close $out
load_design 5_1_grt_pre_hold.odb 5_1_grt_core.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
if {![grt::have_routes]} {
  error "hold_routed: 5_1_grt_pre_hold.odb holds no global routes"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold_both.rpt

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 0
report_design_area

# the detailed router reads its layer range from the database
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "hold_routed: written 5_1_grt.odb at $::env(CORNERS)"
