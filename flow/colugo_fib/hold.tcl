# Hold repair of the top after its tree: both corners in one session, so that no hold buffer breaks setup at the other
# corner, then the slow corner alone. In the first session axi_clk is taken out, because with both corners loaded
# OpenSTA gives the generated clock behind the divider gate a latency that mixes them, and hold repair then buffers
# about 12,000 crossings between axi_clk and clk that no single corner fails. Its registers are then clocked by clk
# through the gate, which times the AXI-to-AXI paths at one core period, more strictly than they are, and leaves the
# AXI ports without budgets; the second session, with axi_clk, repairs those. Only the second writes the constraints.
source $::env(SCRIPTS_DIR)/load.tcl
set together [expr {[llength $::env(CORNERS)] > 1}]
if {$together} {
  # delete_generated_clock here stops estimate_parasitics (ORD-2018), so the constraints are read without axi_clk
  set in [open $::env(RESULTS_DIR)/4_cts.sdc]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $::env(RESULTS_DIR)/4_cts_core.sdc w]
  foreach line $lines {
    if {![string match *axi_clk* $line]} {
      puts $out $line
    }
  }
  close $out
  load_design 4_cts.odb 4_cts_core.sdc
} else {
  load_design 4_cts.odb 4_cts.sdc
}
# the tree stage's estimate of the clock wires (flow/colugo_fib/pre_cts.tcl), which a new session does not keep
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {!$together} {
  # the port budgets count from the register nearest the mean arrival in this session's estimate
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
if {!$together} {
  orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
}
puts "hold: written 4_cts.odb at $::env(CORNERS)"
