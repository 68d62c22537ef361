# Hold repair of the top after its tree, one corner a session (fast, then slow). With the slow and fast corners
# loaded together, OpenSTA gives axi_clk, which is generated behind the divider gate, a latency that mixes the two,
# and hold repair then buffers about 12,000 crossings between axi_clk and clk that no single corner fails. The slow
# corner needs its own round, because the lookup inputs count from the mean arrival with no common path credited,
# so their hold misses grow with the latency (-136 ps at SS in sign-off with the fast corner repaired alone).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
puts "hold: written 4_cts.odb at $::env(CORNERS)"
