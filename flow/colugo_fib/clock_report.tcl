# Clock arrival of the top's register groups at one corner, on a stage's database, with the parasitics that
# CLOCK_PARASITICS names: placement (the flow's estimate up to the tree), global_route (the global router run again in
# this session, its layer assignment estimated) or extract (the kit's extraction rules on a routed database). It
# writes nothing into the results; it shows where the flow's estimate of the tree and the routed tree part.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set mode $::env(CLOCK_PARASITICS)
switch -- $mode {
  placement {
    # as the tree stage estimates it (flow/colugo_fib/pre_cts.tcl)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    source $::env(PLATFORM_DIR)/fastroute.tcl
    set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
    set_global_routing_layer_adjustment M8 1.0
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/clock_report_$stage.spef
    read_spef $::env(OBJECTS_DIR)/clock_report_$stage.spef
  }
  default {
    error "clock_report: CLOCK_PARASITICS must be placement, global_route or extract, got '$mode'"
  }
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/colugo_fib/clock_groups.tcl
set block [ord::get_db_block]
::clock_groups_report clock_report "$stage at $::env(CORNERS) with $mode parasitics"

proc arrival {pin_name} {
  return [::clock_groups_arrival $pin_name]
}

# each branch's buffers from its root, in order of arrival
set branch {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match port_tree* $name] && [$inst findITerm Y] ne "NULL"} {
    lappend branch [list [arrival $name/Y] $name [[$inst getMaster] getName]]
  }
}
foreach row [lsort -real -index 0 $branch] {
  lassign $row time name master
  puts [format "clock_report: buffer %-44s %-20s %.1f ps" $name $master $time]
}

# hold buffers by the repair that added them
set counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(hold|rebuffer|split|wire|max_length|max_cap|max_slew|input|output)} [$inst getName] -> kind]} {
    dict incr counts $kind
  }
}
dict for {kind count} $counts {
  puts "clock_report: $count instances named $kind*"
}
puts "clock_report: done"
