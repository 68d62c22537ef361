# port registers on a branch of their own before any repair, since the port budgets count from the mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source flow/colugo_fib/port_tree.tcl

source flow/post_cts.tcl
