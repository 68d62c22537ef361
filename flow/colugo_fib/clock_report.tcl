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
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# group of a register: the clock branch that drives its leaf net, the AXI domain, or the tree
proc group_of {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set name [[$driver getInst] getName]
  if {[string match port_tree_far_* $name]} {
    return far_branch
  }
  if {[string match port_tree_* $name]} {
    return west_branch
  }
  return tree
}

set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group [group_of $inst]
  if {$group eq ""} {
    continue
  }
  set clocks [get_property [get_pins [get_full_name $pin]] clocks]
  if {[lsearch -exact [lmap c $clocks {get_name $c}] axi_clk] >= 0} {
    set group axi_clk
  }
  set time [get_property [get_pins [get_full_name $pin]] arrival_max_rise]
  dict lappend groups $group $time
}
puts [format "clock_report: %s at %s with %s parasitics, mean arrival of clk %.1f ps" $stage $::env(CORNERS) $mode \
  [mean_clock_arrival clk]]
dict for {group times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts [format "clock_report: %-12s %6d registers, %.1f to %.1f ps, mean %.1f ps" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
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
