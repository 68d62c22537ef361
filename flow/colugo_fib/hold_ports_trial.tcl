# Trial on a copy of the top's global-route database: the hold misses that repair leaves on paths from the lookup
# input ports, read at each corner, then mended by delay buffers inserted ahead of each missing register pin, one at a
# time, while the pin's setup slack keeps the flow's setup margin after it. Loaded with the corners of CORNERS; the
# lookup ports are timed against clk only, so the mixed axi_clk latency of a two-corner session does not touch them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set delay_cell [expr {[info exists ::env(HOLD_TRIAL_CELL)] ? $::env(HOLD_TRIAL_CELL) : "BUFx2_ASAP7_75t_R"}]
set max_per_pin 6
set inputs [get_ports {req0_* req1_*} -filter "direction == input"]

proc worst {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# the misses before any change, with their worst setup slack beside them; the names are taken first, since a path
# object does not outlive the next timing search
set misses {}
foreach path [find_timing_paths -from $inputs -path_delay min -slack_max $hold_margin -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "hold_ports: [llength $misses] register pins below the hold margin from the lookup inputs"
set negative 0
foreach miss $misses {
  if {[lindex $miss 1] < 0} {
    incr negative
  }
}
puts "hold_ports: $negative of them below 0"
foreach miss [lrange $misses 0 19] {
  lassign $miss name slack
  puts [format "hold_ports: before %-40s hold %7.1f setup %7.1f" $name $slack [worst [get_pins $name] max]]
}
report_checks -from $inputs -path_delay min -format full_clock_expanded -fields {slew cap input} -digits 1
report_checks -from $inputs -path_delay max -format full_clock_expanded -digits 1

# insert_buffer legalizes each new cell through the detailed placer, which a legalization first sets up
detailed_placement
set inserted 0
set stopped_setup 0
set index 0
foreach miss $misses {
  set name [lindex $miss 0]
  set pin [get_pins $name]
  for {set n 0} {$n < $max_per_pin} {incr n} {
    set hold [worst $pin min]
    if {$hold >= $hold_margin} {
      break
    }
    # a buffer of this cell takes up to about 30 ps at SS: insert one only where setup keeps its margin after it
    if {[worst $pin max] < $setup_margin + 30} {
      incr stopped_setup
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -location [list $x $y] \
      -buffer_name hold_port_$index -net_name hold_port_net_$index
    estimate_parasitics -global_routing
    incr inserted
    incr index
  }
}
puts "hold_ports: $inserted delay buffers ($delay_cell) inserted, $stopped_setup pins stopped by setup"
detailed_placement
estimate_parasitics -global_routing
set after {}
foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] {
  lappend after [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach miss $after {
  lassign $miss name slack
  puts [format "hold_ports: after %-40s hold %7.1f setup %7.1f" $name $slack [worst [get_pins $name] max]]
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 0
