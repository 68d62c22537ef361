# Port registers on a clock branch of their own, tapped from the tree so that they are clocked at the mean arrival.
# The tree builder balances gated against free branches coarsely: after the tree the lookup port registers sat 70 to
# 160 ps after the mean arrival of the top's registers, from which the port budgets count (run top-7). Each port
# register of clk is moved to a leaf buffer of a two-level branch, whose root is driven from the tree net whose
# arrival, plus the branch's own delay, comes nearest the mean.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set units [$block getDbUnitsPerMicron]
set leaf_size 24

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port registers of clk whose clock comes straight from a tree buffer
proc clock_driver {pin} {
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set lookup_inputs [get_ports {req0_* req1_*} -filter "direction == input"]
set lookup_outputs [get_ports {req0_credit req1_credit rsp0_* rsp1_* axi_clk_phase}]
set candidates [concat \
  [get_cells -of_objects [get_fanout -from $lookup_inputs -endpoints_only -flat]] \
  [get_cells -quiet -of_objects [get_fanin -to $lookup_outputs -startpoints_only -flat]]]
set registers {}
foreach cell [lsort -unique $candidates] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [clock_driver $clock_pin]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 960 "port_tree: [$inst getName] is not clocked from a tree buffer, left on the tree"
    continue
  }
  lappend registers [list $inst $clock_pin]
}
if {[llength $registers] == 0} {
  utl::error FLW 961 "port_tree: no port register found"
}

# registers away from the lookup ports' corner stay on the tree
set xs [lsort -integer [lmap entry $registers {lindex [[lindex $entry 0] getLocation] 0}]]
set ys [lsort -integer [lmap entry $registers {lindex [[lindex $entry 0] getLocation] 1}]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set near {}
set away {}
foreach entry $registers {
  lassign [[lindex $entry 0] getLocation] x y
  if {hypot($x - $middle_x, $y - $middle_y) > 60.0 * $units} {
    utl::info FLW 965 "port_tree: [[lindex $entry 0] getName] lies away from the other port registers, moved to a leaf near it"
    lappend away $entry
  } else {
    lappend near $entry
  }
}
set registers $near

# the last flop of each scan chain is a port register too, through the buffers to its scan_out port
foreach port [get_ports scan_out*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend away [list $inst $clock_pin]
    }
    break
  }
}

source /opt/signoff/sdc.tcl
set target [mean_clock_arrival clk]

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc register_arrivals {registers} {
  set values {}
  foreach entry $registers {
    lassign $entry inst clock_pin
    lappend values [arrival [$inst getName]/[[$clock_pin getMTerm] getName]]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set before [register_arrivals $registers]
utl::info FLW 962 [format "port_tree: %d port registers at %.1f to %.1f ps, mean of all registers %.1f ps" \
  [llength $registers] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $target]

# tree nets above the first register, each with its driver's arrival
set taps {}
set pin [lindex $registers 0 1]
for {set level 0} {$level < 60} {incr level} {
  set driver [clock_driver $pin]
  if {$driver eq "NULL"} {
    break
  }
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    break
  }
  lappend taps [list [$driver getNet] [arrival [$driver_inst getName]/[[$driver getMTerm] getName]]]
  utl::info FLW 966 [format "port_tree: tap %s at %.1f ps" [[$driver getNet] getName] [lindex $taps end 1]]
  set pin [$driver_inst findITerm A]
}

# two-level branch: leaf buffers over groups of registers sorted by x, then by y within a column
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}}}} $registers]
set groups [expr {int(ceil([llength $sorted] / double($leaf_size)))}]
set columns [expr {max(1, int(round(sqrt($groups / 2.0))))}]
set column_size [expr {int(ceil([llength $sorted] / double($columns)))}]
set root_net [odb::dbNet_create $block port_tree_root]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block $buffer_master port_tree_root_buf]
[$root findITerm Y] connect $root_net
set leaf_index 0
set sum_x 0
set sum_y 0
for {set start 0} {$start < [llength $sorted]} {incr start $column_size} {
  set column [lrange $sorted $start [expr {$start + $column_size - 1}]]
  set column [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 0] getLocation] 1] - [lindex [[lindex $b 0] getLocation] 1]}}}} $column]
  for {set first 0} {$first < [llength $column]} {incr first $leaf_size} {
    set group [lrange $column $first [expr {$first + $leaf_size - 1}]]
    set net [odb::dbNet_create $block port_tree_leaf_$leaf_index]
    $net setSigType CLOCK
    set leaf [odb::dbInst_create $block $buffer_master port_tree_leaf_buf_$leaf_index]
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $net
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry inst clock_pin
      $clock_pin disconnect
      $clock_pin connect $net
      incr x [lindex [$inst getLocation] 0]
      incr y [lindex [$inst getLocation] 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr sum_x $x
    incr sum_y $y
    incr leaf_index
  }
}
$root setLocation [expr {$sum_x / $leaf_index}] [expr {$sum_y / $leaf_index}]
$root setPlacementStatus PLACED
detailed_placement

# leaves that come early get a delay buffer at their input, so that the branch's registers close up
proc leaf_arrivals {registers} {
  set sums [dict create]
  set counts [dict create]
  foreach entry $registers {
    lassign $entry inst clock_pin
    set name [[[[$clock_pin getNet] getFirstOutput] getInst] getName]
    set time [arrival [$inst getName]/[[$clock_pin getMTerm] getName]]
    if {[dict exists $sums $name]} {
      set time [expr {$time + [dict get $sums $name]}]
    }
    dict set sums $name $time
    dict incr counts $name
  }
  set means [dict create]
  dict for {name sum} $sums {
    dict set means $name [expr {$sum / [dict get $counts $name]}]
  }
  return $means
}

# root on the latest tap from which the registers still come no later than the mean, the branch's delay measured and
# the tap chosen again, the mean measured anew each round. The wire from the tap gets repeaters of its own, which are
# taken out before the next round, since they would stay on the tap as load.
proc place_root {block root tap_net repeaters buffer_master} {
  foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set input [$root findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set units [$block getDbUnitsPerMicron]
  lassign [[[$tap_net getFirstOutput] getInst] getLocation] x0 y0
  lassign [$root getLocation] x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (80.0 * $units))}]
  set added {}
  set net $tap_net
  for {set i 1} {$i <= $count} {incr i} {
    set repeater [odb::dbInst_create $block $buffer_master "port_tree_repeater_[llength $added]"]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "port_tree_repeater_[llength $added]"]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    set fraction [expr {double($i) / ($count + 1)}]
    $repeater setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
    $repeater setPlacementStatus PLACED
    lappend added $repeater
  }
  $input connect $net
  detailed_placement
  estimate_parasitics -placement
  return $added
}

proc balance_leaves {block registers delay_master} {
  set leaf_means [leaf_arrivals $registers]
  set latest [tcl::mathfunc::max {*}[dict values $leaf_means]]
  dict for {name time} $leaf_means {
    if {$latest - $time > 10.0} {
      set leaf [$block findInst $name]
      set input [$leaf findITerm A]
      set upstream [$input getNet]
      $input disconnect
      set net [odb::dbNet_create $block ${name}_delay]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block $delay_master ${name}_delay]
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $net
      $input connect $net
      lassign [$leaf getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      utl::info FLW 968 [format "port_tree: %s at %.1f ps, %.1f ps before the latest leaf, delayed" $name $time \
        [expr {$latest - $time}]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set after [register_arrivals $registers]
  utl::info FLW 969 [format "port_tree: leaves balanced, port registers %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [mean $after]]
  return $after
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set repeaters {}
set path_delay 300.0
for {set round 0} {$round < 3} {incr round} {
  set target [mean_clock_arrival clk]
  set best ""
  foreach tap $taps {
    lassign $tap net time
    if {$time + $path_delay <= $target + 5.0 && ($best eq "" || $time > [lindex $best 1])} {
      set best [list $net $time]
    }
  }
  if {$best eq ""} {
    set best [lindex $taps end]
  }
  lassign $best tap_net tap_time
  set repeaters [place_root $block $root $tap_net $repeaters $buffer_master]
  set after [register_arrivals $registers]
  if {$round == 0} {
    set after [balance_leaves $block $registers $delay_master]
  }
  set path_delay [expr {[mean $after] - $tap_time}]
  utl::info FLW 963 [format "port_tree: root on %s (%.1f ps), %d repeaters, port registers %.1f to %.1f ps, mean %.1f ps, target %.1f ps" \
    [$tap_net getName] $tap_time [llength $repeaters] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
    [mean $after] $target]
}

# delay buffers ahead of the root bring the branch up to the mean
set target [mean_clock_arrival clk]
for {set count 0} {$count < 10 && $target - [mean $after] > 6.0} {incr count} {
  set input [$root findITerm A]
  set upstream [$input getNet]
  $input disconnect
  set net [odb::dbNet_create $block port_tree_delay_$count]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $delay_master port_tree_delay_buf_$count]
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $net
  $input connect $net
  lassign [$root getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  set after [register_arrivals $registers]
  set target [mean_clock_arrival clk]
  utl::info FLW 967 [format "port_tree: %d delay buffers, port registers %.1f to %.1f ps, mean %.1f ps, target %.1f ps" \
    [expr {$count + 1}] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [mean $after] $target]
}

# each register away from the branch goes to the leaf net nearby whose registers come nearest the mean
proc leaf_nets_near {block inst radius} {
  lassign [$inst getLocation] x y
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $radius && [llength [$net getITerms]] <= 30} {
      lappend nets $net
    }
  }
  return $nets
}

proc sink_mean {net} {
  set values {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend values [arrival [[$iterm getInst] getName]/CLK]
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [mean $values]
}

foreach entry $away {
  lassign $entry inst clock_pin
  set old_net [$clock_pin getNet]
  set best ""
  foreach net [leaf_nets_near $block $inst [expr {120 * $units}]] {
    set time [sink_mean $net]
    if {$time ne "" && ($best eq "" || abs($time - $target) < abs([lindex $best 1] - $target))} {
      set best [list $net $time]
    }
  }
  set old_driver [[$old_net getFirstOutput] getInst]
  if {$best ne "" && [lindex $best 0] ne $old_net && [string match BUF* [[$old_driver getMaster] getName]]} {
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    estimate_parasitics -placement
  }
}
foreach entry $away {
  lassign $entry inst clock_pin
  utl::info FLW 970 [format "port_tree: %s on %s at %.1f ps" [$inst getName] [[$clock_pin getNet] getName] \
    [arrival [$inst getName]/CLK]]
}
set target [mean_clock_arrival clk]

foreach leaf_inst [$block getInsts] {
  if {[string match port_tree_leaf_buf_* [$leaf_inst getName]]} {
    set loads [llength [[[$leaf_inst findITerm Y] getNet] getITerms]]
    utl::info FLW 964 [format "port_tree: %s at %s, %d pins, %.1f ps" [$leaf_inst getName] [$leaf_inst getLocation] \
      $loads [arrival [$leaf_inst getName]/Y]]
  }
}
puts [format "port_tree: %d registers on %d leaf buffers, %.1f to %.1f ps against a mean of %.1f ps" \
  [llength $registers] $leaf_index [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
