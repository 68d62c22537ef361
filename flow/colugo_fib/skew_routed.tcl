# Balance of the top's clock tree again on the global routes, before the port branches are trimmed and before any
# repair. The tree stage balances on its placement estimate, and the global routes then spread the registers over
# about 100 ps (top-22 and top-24, 708.6 to 825.3 ps): a tree net that runs on M4 over a wide area takes several times
# its estimate, such as the net of clkbuf_4_9__f_core_clk_regs in top-22, 22 loads over 98 x 29 um, whose far loads
# saw 131.8 ps where the tree stage's estimate gave about 21, and 439 registers below it came 81 ps late.
#
# First, each buffered tree net of six loads or more whose latest load arrives more than a threshold after its
# driver's output is split (a net of fewer loads is a trunk, whose wire a copy of its driver would not shorten):
# its loads are cut in two along the longer side of their box, the half nearer the driver keeps it, and the other half
# gets a copy of the driver at its loads' centre, fed from the driver's own input. Then every register group is brought to one
# target by the tree stage's delay chains (flow/colugo_fib/skew_balance.tcl), the target being the arrival that a
# small share of the registers exceed. The partitions are left out of both: their chains stay as the tree stage built
# them, and the port branches are trimmed after this by flow/colugo_fib/global_route.tcl.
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

# one round of edits between the incremental global routes, then the estimate again
proc ::skew::routed_edit {script} {
  global_route -start_incremental
  set changed [uplevel 1 $script]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $changed
}

proc ::skew::rebalance_routed {threshold tail passes} {
  variable count
  set root [::skew::root_net]
  variable split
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

  set groups [::skew::groups [::skew::walk $root 0] $offset]
  set target [::skew::weighted_quantile $groups $tail]
  puts [format "skew_routed: target %.1f ps (%.1f%% of the registers later)" $target [expr {100.0 * $tail}]]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set plan [::skew::assign [::skew::walk $root 0] $offset $target 0.0]
    set stages [tcl::mathop::+ 0 {*}[lmap p $plan {lindex $p 1}]]
    puts "skew_routed: pass $pass, $stages delay buffers at [llength $plan] points"
    if {$stages == 0} {
      break
    }
    ::skew::routed_edit {
      foreach entry $plan {
        ::skew::insert_chain {*}$entry
      }
    }
    ::skew::summary "after pass $pass" [::skew::groups [::skew::walk $root 0] $offset]
  }
}
