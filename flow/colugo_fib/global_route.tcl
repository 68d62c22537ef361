# Global routing of the top, then repair on its parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

# The global router also blocks the last layer of its range over a block whose obstructions reach the layer below,
# so with M7 as the last layer it saw no M7 over the partitions (their obstructions end on M6) and sent the south pins'
# nets through the channels (runs top-5 and top-6). M8 closes the range with no capacity, so M7 stays the top signal
# layer and is usable over the partitions.
set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

pin_access
if {[catch {global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
      -verbose} message]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error $message
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 0

# The port registers' clock branches were set to the mean arrival on the tree stage's placement estimate. On the global
# routes' estimate a branch more than 8 ps before the mean gets delay buffers ahead of its root, one at a time, and a
# branch more than 8 ps after it is tapped one level higher in the tree, up to three levels. (On top-11 the routed
# branches sat 160 ps before the mean; on top-16 the far branch came out 58 ps after it, with its long leaf wires.)
# The new nets leave the parasitics in a state that repair_design refuses (EST-0104, top-16's first attempt), so the
# placement estimate is made once before the global routes' estimate is made again.
source flow/colugo_fib/clock_groups.tcl
proc branch_tap {root_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $root_name]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match port_tree_* [[$driver getInst] getName]]} {
      return [list $inst $net $driver]
    }
    set inst [$driver getInst]
  }
  error "global_route: no tap found above $root_name"
}
proc trim_branch {root_name group} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set raised 0
  for {set count 0} {$count < 16} {incr count} {
    set groups [::clock_groups_measure]
    if {![dict exists $groups $group]} {
      utl::warn FLW 970 "global_route: no register on $group"
      return
    }
    set mean [mean_clock_arrival clk]
    set branch [::clock_groups_mean [dict get $groups $group]]
    puts [format "global_route: %s at %.1f ps against a mean of %.1f ps, %d changes made" $group $branch $mean $count]
    if {abs($branch - $mean) <= 8.0} {
      return
    }
    if {$branch > $mean} {
      lassign [branch_tap $root_name] first tap driver
      if {$raised >= 3 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::warn FLW 971 "global_route: $group stays late, its tap [$tap getName] cannot be raised"
        return
      }
      global_route -start_incremental
      set parent [[[$driver getInst] findITerm A] getNet]
      set input [$first findITerm A]
      $input disconnect
      $input connect $parent
      puts "global_route: $group tapped from [$parent getName] instead of [$tap getName]"
      incr raised
    } else {
      global_route -start_incremental
      set root [$block findInst $root_name]
      set input [$root findITerm A]
      set upstream [$input getNet]
      $input disconnect
      set net [odb::dbNet_create $block ${root_name}_grt_delay_${count}_y]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block $delay_master ${root_name}_grt_delay_$count]
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $net
      $input connect $net
      lassign [$root getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}
::clock_groups_report global_route "clock groups on the global routes, before the tree is balanced again"
# the tree balanced again on the global routes (see the script): nets split where a load is over 40 ps late, then the
# register groups brought to the registers' mean
source flow/colugo_fib/skew_routed.tcl
::skew::rebalance_routed 40.0 3
::clock_groups_report global_route "clock groups on the global routes, before the branches are trimmed"
trim_branch port_tree_root_buf west_branch
trim_branch port_tree_far_root_buf far_branch
estimate_parasitics -placement
estimate_parasitics -global_routing
# the port budgets count from the register nearest the mean arrival on the global routes, not from the one that the
# tree stage chose on its placement estimate
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# repair on global-route parasitics, each change legalized and rerouted
# test_mode is held by case analysis, and repair skips a constant net, so its wire across the die stays unbuffered
# (4.69 ns of slew in sign-off, run top-7); the case is lifted while the slew and load limits are repaired
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# setup repair can take out hold buffers, so hold is repaired again at this stage's corner
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 0
report_design_area
::clock_groups_report global_route "clock groups on the global routes after repair"

# the detailed router reads its layer range from the database
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "global_route: written 5_1_grt.odb"
