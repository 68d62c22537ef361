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
foreach entry $registers {
  lassign [[lindex $entry 0] getLocation] x y
  if {hypot($x - $middle_x, $y - $middle_y) > 60.0 * $units} {
    utl::warn FLW 965 "port_tree: [[lindex $entry 0] getName] lies away from the other port registers, left on the tree"
  } else {
    lappend near $entry
  }
}
set registers $near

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

# root on the tap whose arrival, plus the delay from the tap to the registers, comes nearest the mean; the wire
# from the tap is buffered, and the delay from the tap measured and the tap chosen again twice
set path_delay 150.0
for {set round 0} {$round < 3} {incr round} {
  set best ""
  foreach tap $taps {
    lassign $tap net time
    set error [expr {abs($time + $path_delay - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error $time]
    }
  }
  lassign $best tap_net error tap_time
  set input [$root findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tap_net
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 60
  detailed_placement
  estimate_parasitics -placement
  set after [register_arrivals $registers]
  set path_delay [expr {[mean $after] - $tap_time}]
  utl::info FLW 963 [format "port_tree: root on %s (%.1f ps), port registers %.1f to %.1f ps, mean %.1f ps" \
    [$tap_net getName] $tap_time [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [mean $after]]
}
foreach leaf_inst [$block getInsts] {
  if {[string match port_tree_leaf_buf_* [$leaf_inst getName]]} {
    set loads [llength [[[$leaf_inst findITerm Y] getNet] getITerms]]
    utl::info FLW 964 [format "port_tree: %s at %s, %d pins, %.1f ps" [$leaf_inst getName] [$leaf_inst getLocation] \
      $loads [arrival [$leaf_inst getName]/Y]]
  }
}
set target [mean_clock_arrival clk]
puts [format "port_tree: %d registers on %d leaf buffers, %.1f to %.1f ps against a mean of %.1f ps" \
  [llength $registers] $leaf_index [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $target]
