# Balance of the top's clock tree again on the global routes, before the port branches are trimmed and before any
# repair. The tree stage balances on its placement estimate, and the global routes then spread the registers over
# about 100 ps (top-22 and top-24, 708.6 to 825.3 ps): a tree net that runs on M4 over a wide area takes several times
# its estimate, such as the net of clkbuf_4_9__f_core_clk_regs in top-22, 22 loads over 98 x 29 um, whose far loads
# saw 131.8 ps where the tree stage's estimate gave about 21, and 439 registers below it came 81 ps late.
#
# First, each buffered tree net of six loads or more whose latest load arrives more than a threshold after its
# driver's output is split (a net of fewer loads is a trunk, whose wire a copy of its driver would not shorten): its
# loads are cut in two along the longer side of their box, the half nearer the driver keeps it, and the other half
# gets a copy of the driver at its loads' centre, fed from the driver's own input. Then every register group is brought
# to the registers' mean arrival: a subtree whose earliest group is late loses stages of the delay chains that the tree
# stage put above it (flow/colugo_fib/skew_balance.tcl), and early groups get new stages. The mean, not the latest
# group, is the target, because the lookup inputs lose a tenth of the latency to each side of their window: padding to
# the axi_clk registers, which came out 58 ps after the mean on top-27's first global routes, raised every register by
# 68 ps. The partitions are left out: their chains stay as the tree stage built them, and the port branches are trimmed
# after this by flow/colugo_fib/global_route.tcl.
#
# Sourced by global_route.tcl in a session with the global routes, propagated clocks and their estimate.

source flow/colugo_fib/skew_balance.tcl

namespace eval ::skew {
  variable split 0
}

# every net of the tree below the clock mux that a buffer or a clock gate drives
proc ::skew::tree_nets {net} {
  set out {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [::skew::pass_output [$iterm getInst]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend out [$output getNet] {*}[::skew::tree_nets [$output getNet]]
    }
  }
  return $out
}

proc ::skew::split_net {net} {
  variable split
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    utl::warn FLW 991 "skew_routed: [$net getName] is driven by [$inst getName], not a buffer, and is not split"
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap l $loads {lindex $l 1}]
  set ys [lmap l $loads {lindex $l 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]

  # the half whose centre lies farther from the driver moves
  lassign [$inst getLocation] dx dy
  set centres {}
  foreach part [list $low $high] {
    set cx [expr {[tcl::mathop::+ {*}[lmap l $part {lindex $l 1}]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap l $part {lindex $l 2}]] / [llength $part]}]
    lappend centres [list $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  }
  if {[lindex $centres 0 2] > [lindex $centres 1 2]} {
    set moving $low
    lassign [lindex $centres 0] cx cy
  } else {
    set moving $high
    lassign [lindex $centres 1] cx cy
  }

  set name skew_split_$split
  incr split
  set copy_net [odb::dbNet_create $block ${name}_y]
  $copy_net setSigType CLOCK
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  foreach load $moving {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
  $copy setPlacementStatus PLACED
  utl::info FLW 990 [format "skew_routed: %s split, %d of %d loads onto %s at %.1f %.1f um" [$net getName] \
    [llength $moving] [llength $loads] $name [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  return 1
}

# tree nets of six loads or more whose latest load arrives more than the threshold after the driver's output
proc ::skew::late_nets {threshold} {
  set out {}
  foreach net [::skew::tree_nets [::skew::root_net]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set start [::skew::arrival [::skew::iterm_name $driver]]
    set latest $start
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set latest [expr {max($latest, [::skew::arrival [::skew::iterm_name $iterm]])}]
        incr loads
      }
    }
    if {$loads >= 6 && $latest - $start > $threshold} {
      lappend out [list $net [expr {$latest - $start}]]
    }
  }
  return [lsort -real -decreasing -index 1 $out]
}

# the earliest group under a node; a partition or a subtree with one never counts as late
proc ::skew::earliest {node} {
  lassign $node iterm kind children value weight
  switch -- $kind {
    node {
      set earliest 1e9
      foreach child $children {
        set earliest [expr {min($earliest, [::skew::earliest $child])}]
      }
      return $earliest
    }
    partition { return -1e9 }
    default { return $value }
  }
}

# the delay chain buffers that feed a pin one after another, nearest first, each driving nothing else
proc ::skew::chain_above {iterm} {
  set chain {}
  set pin $iterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match skew_delay_* [[$driver getInst] getName]]} {
      break
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set pin [$inst findITerm A]
  }
  return $chain
}

proc ::skew::remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# top-down: each late subtree loses the chain stages that its earliest group can spare, less what its parents lost
proc ::skew::trim_plan {nodes target taken} {
  variable step
  set plan {}
  foreach node $nodes {
    lassign $node iterm kind children
    set earliest [::skew::earliest $node]
    if {$earliest < -1e8 || $earliest > 1e8} {
      continue
    }
    set excess [expr {$earliest - $target - $taken}]
    set chain [::skew::chain_above $iterm]
    set stages [expr {min([llength $chain], int(floor($excess / $step + 0.3)))}]
    if {$stages > 0} {
      lappend plan [lrange $chain 0 [expr {$stages - 1}]]
    } else {
      set stages 0
    }
    if {$kind eq "node"} {
      lappend plan {*}[::skew::trim_plan $children $target [expr {$taken + $stages * $step}]]
    }
  }
  return $plan
}

# the registers' mean arrival, each group weighted by its registers
proc ::skew::register_mean {groups} {
  set sum 0.0
  set weight 0
  foreach group $groups {
    lassign $group value count
    if {$count > 0} {
      set sum [expr {$sum + $value * $count}]
      incr weight $count
    }
  }
  return [expr {$sum / $weight}]
}

# one round of edits between the incremental global routes, then the estimate again
proc ::skew::routed_edit {script} {
  global_route -start_incremental
  set changed [uplevel 1 $script]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $changed
}

proc ::skew::rebalance_routed {threshold passes} {
  variable count
  variable split
  set root [::skew::root_net]
  # new cells and nets take numbers that no instance or net of the tree stage holds, since repair may have removed a
  # cell and kept its net's name
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^skew_delay_([0-9]+)(_y)?$} [$object getName] -> number] && $number >= $count} {
      set count [expr {$number + 1}]
    }
    if {[regexp {^skew_split_([0-9]+)(_y)?$} [$object getName] -> number] && $number >= $split} {
      set split [expr {$number + 1}]
    }
  }
  # partitions count at the target, so that they neither get delay nor set it
  set offset 1e6
  ::skew::summary "global routes, before the balance" [::skew::groups [::skew::walk $root 0] $offset]

  for {set round 1} {$round <= 3} {incr round} {
    set late [::skew::late_nets $threshold]
    puts [format "skew_routed: round %d, %d tree nets with a load more than %.0f ps after the driver" $round \
      [llength $late] $threshold]
    if {[llength $late] == 0} {
      break
    }
    foreach entry $late {
      puts [format "skew_routed: %s, latest load %.1f ps after the driver" [[lindex $entry 0] getName] \
        [lindex $entry 1]]
    }
    ::skew::routed_edit {
      set changed 0
      foreach entry $late {
        incr changed [::skew::split_net [lindex $entry 0]]
      }
      set changed
    }
    ::skew::summary "after splitting round $round" [::skew::groups [::skew::walk $root 0] $offset]
  }

  set target [::skew::register_mean [::skew::groups [::skew::walk $root 0] $offset]]
  puts [format "skew_routed: target %.1f ps, the registers' mean" $target]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set nodes [::skew::walk $root 0]
    set trims [::skew::trim_plan $nodes $target 0.0]
    set plan [::skew::assign $nodes $offset $target 0.0]
    set removed [tcl::mathop::+ 0 {*}[lmap t $trims {llength $t}]]
    set stages [tcl::mathop::+ 0 {*}[lmap p $plan {lindex $p 1}]]
    puts "skew_routed: pass $pass, $removed chain stages out at [llength $trims] points, $stages in at [llength $plan] points"
    if {$removed == 0 && $stages == 0} {
      break
    }
    ::skew::routed_edit {
      foreach chain $trims {
        foreach inst $chain {
          ::skew::remove_stage $inst
        }
      }
      foreach entry $plan {
        ::skew::insert_chain {*}$entry
      }
    }
    ::skew::summary "after pass $pass" [::skew::groups [::skew::walk $root 0] $offset]
  }
}
