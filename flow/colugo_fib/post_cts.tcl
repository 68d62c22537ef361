set ::clock_tree_built 1
source $::env(FLOW_SDC)

# every group of sinks brought to one arrival (see the script), 2% of the registers left later than the target
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/colugo_fib/skew_balance.tcl
if {[catch {::skew::balance 0.02 3} message]} {
  # the whole trace into the log, so that a failure names its line
  puts $::errorInfo
  # the database as the balance left it, for a look at the cause (make does not read it)
  write_db $::env(RESULTS_DIR)/4_1_balance_error.odb
  error "skew_balance: $message"
}

# port registers on a branch of their own before any repair, since the port budgets count from the mean arrival
source flow/colugo_fib/port_tree.tcl

source flow/post_cts.tcl
