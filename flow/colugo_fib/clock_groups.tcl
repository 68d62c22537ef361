# Clock arrival of the top's register groups, as sign-off's mean counts it: each register's arrival midway between the
# early and the late one (the late one alone carries the SDC's 5% late derate). Sourced by clock_report.tcl and
# global_route.tcl, in a session with propagated clocks and parasitics.
source /opt/signoff/sdc.tcl

proc ::clock_groups_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# group of a register: the clock branch that drives its leaf net (west_branch, far_branch), or the tree
proc ::clock_groups_of {inst} {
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

# {group {arrivals}} over every register of the top (partitions left out, as the mean leaves them out); registers
# of axi_clk form a group of their own
proc ::clock_groups_measure {} {
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set group [::clock_groups_of $inst]
    if {$group eq ""} {
      continue
    }
    set clocks [get_property [get_pins [get_full_name $pin]] clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] axi_clk] >= 0} {
      set group axi_clk
    }
    dict lappend groups $group [::clock_groups_arrival [get_full_name $pin]]
  }
  return $groups
}

proc ::clock_groups_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# one line for each group, with the mean arrival of clk
proc ::clock_groups_report {prefix label} {
  set groups [::clock_groups_measure]
  puts [format "%s: %s, mean arrival of clk %.1f ps" $prefix $label [mean_clock_arrival clk]]
  dict for {group times} $groups {
    puts [format "%s: %-12s %6d registers, %.1f to %.1f ps, mean %.1f ps" $prefix $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [::clock_groups_mean $times]]
  }
  return $groups
}
