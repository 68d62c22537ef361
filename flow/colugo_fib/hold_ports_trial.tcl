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

# the misses before any change, with their worst setup slack beside them
set misses [find_timing_paths -from $inputs -path_delay min -slack_max $hold_margin -group_path_count 5000 \
  -endpoint_path_count 1 -sort_by_slack]
puts "hold_ports: [llength $misses] register pins below the hold margin from the lookup inputs"
set shown 0
foreach path $misses {
  set pin [get_property $path endpoint]
  if {$shown < 20} {
    puts [format "hold_ports: before %-40s hold %7.1f setup %7.1f" [get_full_name $pin] \
      [get_property $path slack] [worst $pin max]]
  }
  incr shown
}
report_checks -from $inputs -path_delay min -format full_clock_expanded -fields {slew cap input} -digits 1
report_checks -from $inputs -path_delay max -format full_clock_expanded -digits 1

set inserted 0
set stopped_setup 0
set index 0
foreach path $misses {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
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
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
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
foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] {
  puts [format "hold_ports: after %-40s hold %7.1f setup %7.1f" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] [worst [get_property $path endpoint] max]]
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 0
