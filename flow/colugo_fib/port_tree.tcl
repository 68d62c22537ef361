# Port registers on clock branches of their own, tapped from the tree so that they are clocked at the mean arrival.
# The tree builder balances gated against free branches coarsely: after the tree the lookup port registers sat 70 to
# 160 ps after the mean arrival of the top's registers, from which the port budgets count (run top-7). The lookup port
# registers at the west end form one branch; the port registers away from them and the last flop of each scan chain
# form a second. Each branch is two levels of buffers, whose root is driven from the trunk net whose arrival, plus the
# branch's own delay, comes nearest the mean.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

proc clock_driver {pin} {
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A pin's clock arrival as sign-off's mean counts it (/opt/signoff/sdc.tcl): midway between the early and the late
# arrival. The late arrival alone carries the SDC's 5% late derate, so a branch tuned on it to the mean sat about 45 ps
# (5% of its latency) before the mean (run top-12, make top-clock-report).
proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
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

proc span {values} {
  return [format "%.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [mean $values]]
}

# A register's clock pin, when only tree buffers lie between it and the clock mux. A register behind a clock gate
# (an entry gate, or the divider's gate of the AXI domain) stays where it is, since a branch of clk would drop its
# gate's enable.
proc tree_clocked {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set pin $clock_pin
  for {set level 0} {$level < 64} {incr level} {
    set driver [clock_driver $pin]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match *u_clocks.u_clock_mux.u_mux [$driver_inst getName]]} {
      return [list $inst $clock_pin]
    }
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      break
    }
    set pin [$driver_inst findITerm A]
  }
  utl::warn FLW 960 "port_tree: [$inst getName] is not clocked through tree buffers from the clock mux, left on the tree"
  return ""
}

# tree nets from a register's leaf up to the clock mux, each with its driver's arrival
proc tree_taps {clock_pin} {
  set taps {}
  set pin $clock_pin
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
    set pin [$driver_inst findITerm A]
  }
  return $taps
}

proc insert_delay {block master input name} {
  set upstream [$input getNet]
  $input disconnect
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $master ${name}_buf]
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $net
  $input connect $net
  lassign [[$input getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

# mean arrival of the registers on each leaf buffer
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

# Each repeater's output net is named after it with the suffix _y: a net that shares an instance's name is one
# identifier twice in the written Verilog, and sign-off found no parasitics for 14 such nets of the far branch (run
# signoff-top-2).
# The root's wire from the tap gets repeaters of its own, which are taken out before the next round, since they would
# stay on the tap as load.
proc place_root {block root tap_net repeaters buffer_master prefix} {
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
    set repeater [odb::dbInst_create $block $buffer_master "${prefix}_repeater_[llength $added]"]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_repeater_[llength $added]_y"]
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

# Groups of registers for the leaves: with a leaf size, columns sorted by x and groups by y within a column; without
# one (0), registers within 25 um of each other, at most 8 to a group, for registers scattered over the die.
proc group_registers {block registers leaf_size} {
  set group_list {}
  if {$leaf_size > 0} {
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}}}} $registers]
    set groups [expr {int(ceil([llength $sorted] / double($leaf_size)))}]
    set columns [expr {max(1, int(round(sqrt($groups / 2.0))))}]
    set column_size [expr {int(ceil([llength $sorted] / double($columns)))}]
    for {set start 0} {$start < [llength $sorted]} {incr start $column_size} {
      set column [lrange $sorted $start [expr {$start + $column_size - 1}]]
      set column [lsort -command {apply {{a b} {
        expr {[lindex [[lindex $a 0] getLocation] 1] - [lindex [[lindex $b 0] getLocation] 1]}}}} $column]
      for {set first 0} {$first < [llength $column]} {incr first $leaf_size} {
        lappend group_list [lrange $column $first [expr {$first + $leaf_size - 1}]]
      }
    }
    return $group_list
  }
  set radius [expr {25 * [$block getDbUnitsPerMicron]}]
  set left $registers
  while {[llength $left] > 0} {
    lassign [[lindex $left 0 0] getLocation] x0 y0
    set group {}
    set rest {}
    foreach entry $left {
      lassign [[lindex $entry 0] getLocation] x y
      if {[llength $group] < 8 && abs($x - $x0) + abs($y - $y0) <= $radius} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend group_list $group
    set left $rest
  }
  return $group_list
}

# A two-level branch: leaf buffers over groups of registers sorted by x, then by y within a column, early leaves
# delayed, the root moved along the trunk until the registers' mean meets the mean of all registers, and delay
# buffers ahead of the root for the rest.
proc build_branch {block prefix registers leaf_size} {
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set taps [tree_taps [lindex $registers 0 1]]
  utl::info FLW 962 "port_tree: $prefix, [llength $registers] registers at [span [register_arrivals $registers]],\
    [llength $taps] taps"

  set group_list [group_registers $block $registers $leaf_size]
  set root_net [odb::dbNet_create $block ${prefix}_root]
  $root_net setSigType CLOCK
  set root [odb::dbInst_create $block $buffer_master ${prefix}_root_buf]
  [$root findITerm Y] connect $root_net
  set leaf_index 0
  set sum_x 0
  set sum_y 0
  foreach group $group_list {
    set net [odb::dbNet_create $block ${prefix}_leaf_$leaf_index]
    $net setSigType CLOCK
    set leaf [odb::dbInst_create $block $buffer_master ${prefix}_leaf_buf_$leaf_index]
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
  $root setLocation [expr {$sum_x / $leaf_index}] [expr {$sum_y / $leaf_index}]
  $root setPlacementStatus PLACED

  # a leaf more than 80 um from the root is driven through repeaters of its own
  set units [$block getDbUnitsPerMicron]
  lassign [$root getLocation] x0 y0
  for {set i 0} {$i < $leaf_index} {incr i} {
    set leaf [$block findInst ${prefix}_leaf_buf_$i]
    lassign [$leaf getLocation] x1 y1
    set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (80.0 * $units))}]
    set net $root_net
    for {set k 1} {$k <= $count} {incr k} {
      set repeater [odb::dbInst_create $block $buffer_master ${prefix}_leaf_${i}_repeater_$k]
      [$repeater findITerm A] connect $net
      set net [odb::dbNet_create $block ${prefix}_leaf_${i}_repeater_${k}_y]
      $net setSigType CLOCK
      [$repeater findITerm Y] connect $net
      set fraction [expr {double($k) / ($count + 1)}]
      $repeater setLocation [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
      $repeater setPlacementStatus PLACED
    }
    if {$count > 0} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
    }
  }
  detailed_placement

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
    set repeaters [place_root $block $root $tap_net $repeaters $buffer_master $prefix]

    # leaves more than 10 ps before the latest get delay buffers at their input, one for each 15 ps
    if {$round == 0} {
      for {set pass 0} {$pass < 3} {incr pass} {
        set leaf_means [leaf_arrivals $registers]
        set latest [tcl::mathfunc::max {*}[dict values $leaf_means]]
        set delayed 0
        dict for {name time} $leaf_means {
          set steps [expr {int(round(($latest - $time) / 15.0))}]
          if {$latest - $time > 10.0} {
            for {set k 0} {$k < max(1, $steps)} {incr k} {
              insert_delay $block $delay_master [[$block findInst $name] findITerm A] ${name}_delay_${pass}_$k
            }
            incr delayed
            utl::info FLW 968 [format "port_tree: %s %.1f ps before the latest leaf, %d delay buffers" $name \
              [expr {$latest - $time}] [expr {max(1, $steps)}]]
          }
        }
        if {$delayed == 0} {
          break
        }
        detailed_placement
        estimate_parasitics -placement
      }
    }
    set after [register_arrivals $registers]
    set path_delay [expr {[mean $after] - $tap_time}]
    utl::info FLW 963 [format "port_tree: %s root on %s (%.1f ps), %d repeaters, registers %s, target %.1f ps" \
      $prefix [$tap_net getName] $tap_time [llength $repeaters] [span $after] $target]
  }

  set target [mean_clock_arrival clk]
  for {set count 0} {$count < 10 && $target - [mean $after] > 6.0} {incr count} {
    insert_delay $block $delay_master [$root findITerm A] ${prefix}_delay_$count
    detailed_placement
    estimate_parasitics -placement
    set after [register_arrivals $registers]
    set target [mean_clock_arrival clk]
    utl::info FLW 967 [format "port_tree: %s, %d delay buffers, registers %s, target %.1f ps" $prefix [expr {$count + 1}] \
      [span $after] $target]
  }
  return $after
}

# lookup port registers, split into those at the west end and those away from it
set lookup_inputs [get_ports {req0_* req1_*} -filter "direction == input"]
set lookup_outputs [get_ports {req0_credit req1_credit rsp0_* rsp1_* axi_clk_phase}]
set candidates [concat \
  [get_cells -of_objects [get_fanout -from $lookup_inputs -endpoints_only -flat]] \
  [get_cells -quiet -of_objects [get_fanin -to $lookup_outputs -startpoints_only -flat]]]
set registers {}
foreach cell [lsort -unique $candidates] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    set entry [tree_clocked $inst]
    if {$entry ne ""} {
      lappend registers $entry
    }
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 961 "port_tree: no port register found"
}

set xs [lsort -integer [lmap entry $registers {lindex [[lindex $entry 0] getLocation] 0}]]
set ys [lsort -integer [lmap entry $registers {lindex [[lindex $entry 0] getLocation] 1}]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set west {}
set away {}
foreach entry $registers {
  lassign [[lindex $entry 0] getLocation] x y
  if {hypot($x - $middle_x, $y - $middle_y) > 60.0 * $units} {
    lappend away $entry
  } else {
    lappend west $entry
  }
}

# the last flop of each scan chain is a port register too, through the buffers to its scan_out port
set listed [dict create]
foreach entry $registers {
  dict set listed [[lindex $entry 0] getName] 1
}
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
    if {![dict exists $listed [$inst getName]]} {
      set entry [tree_clocked $inst]
      if {$entry ne ""} {
        lappend away $entry
      }
    }
    break
  }
}

set west_after [build_branch $block port_tree $west 24]
set away_after [build_branch $block port_tree_far $away 0]

foreach leaf_inst [$block getInsts] {
  if {[string match port_tree*_leaf_buf_* [$leaf_inst getName]]} {
    set loads [llength [[[$leaf_inst findITerm Y] getNet] getITerms]]
    utl::info FLW 964 [format "port_tree: %s at %s, %d pins, %.1f ps" [$leaf_inst getName] [$leaf_inst getLocation] \
      $loads [arrival [$leaf_inst getName]/Y]]
  }
}
puts [format "port_tree: %d west registers %s, %d others %s, against a mean of %.1f ps" [llength $west] \
  [span $west_after] [llength $away] [span $away_after] [mean_clock_arrival clk]]
