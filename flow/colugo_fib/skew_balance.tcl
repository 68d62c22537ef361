# Balance of the top's clock tree after the tree builder, before the port registers' branches and any repair.
#
# The tree builder puts the partitions and the 90 clock gates (the entry gates and the divider's gate) on one macro
# tree, clocked early by the partitions' insertion delay, and the free registers on a second tree behind a chain of
# delay buffers. On the routed top-12 (slow corner, extracted wires, midway arrivals) the registers behind the gates
# arrived at 735 to 846 ps and the free registers at 778 to 935 ps, against a mean of 807 ps: neighbours on a path or a
# scan chain were up to 200 ps apart, which left 16,605 hold buffers in the top and cost the engine-to-AXI paths their
# setup slack (sign-off run signoff-top-3).
#
# Here every group of sinks is brought to one target arrival by delay buffers on the tree, each group counted once:
# the registers on one leaf net (their mean arrival), and each partition's clock pin with the partition's offset from
# the registers' mean before the balance, so that the partitions keep their place against the top's registers. The
# target is the latest group's arrival, less a tail of late registers that is left as it is (SKEW_TAIL, a share of the
# registers). Delay goes as high in the tree as it can: each buffer, gate or leaf of the tree gets what its latest
# group still lacks after its parents' delay, so a subtree late as a whole costs one chain. The chains are of
# BUFx2, placed at the input pin that they feed; the next detailed_placement legalizes them. Three passes, each on the
# timing after the last, since a chain's own delay depends on its load.
#
# Sourced by flow/colugo_fib/post_cts.tcl in a session with the constraints read, propagated clocks and the tree's
# placement estimate (flow/colugo_fib/pre_cts.tcl sets the clock wires' RC).

# The root buffer and the partitions' repeaters are SLVT, as the tree builder's buffers are (CTS_BUF_LIST): the
# partitions' chains set the registers' target, and every picosecond of latency costs the lookup inputs a tenth of it
# in setup and in hold through the 5% derates. The delay chains stay LVT, since they are there for their delay.
namespace eval ::skew {
  variable delay_master BUFx12_ASAP7_75t_L
  variable tree_master BUFx12_ASAP7_75t_SL
  variable count 0
  variable isolated 0
  variable step 21.0
}

proc ::skew::arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc ::skew::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the output pin through which a tree node passes the clock on: a buffer's Y, a clock gate's GCLK
proc ::skew::pass_output {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match ICG* $name]} {
    return [$inst findITerm GCLK]
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    return [$inst findITerm Y]
  }
  return NULL
}

# The tree below a net: a list of nodes {input_iterm kind children value}, where kind is node (a buffer or a gate,
# with children), leaf (a buffer whose loads are registers; value is their mean arrival and count), partition (a
# partition's clock pin; value its arrival) or register (a register on a net that also drives tree nodes).
proc ::skew::walk {net depth} {
  set nodes {}
  if {$depth > 80} {
    error "skew_balance: clock tree deeper than 80 levels at [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend nodes [list $iterm partition {} [::skew::arrival [::skew::iterm_name $iterm]] 1]
      continue
    }
    set output [::skew::pass_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set children [::skew::walk [$output getNet] [expr {$depth + 1}]]
      set registers [lsearch -all -inline -index 1 $children register]
      if {[llength $registers] == [llength $children] && [llength $registers] > 0} {
        set values [lmap r $registers {lindex $r 3}]
        lappend nodes [list $iterm leaf {} [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
          [llength $values]]
      } else {
        lappend nodes [list $iterm node $children 0 0]
      }
      continue
    }
    # a register or latch clock pin
    if {[get_property [get_pins [::skew::iterm_name $iterm]] is_register_clock]} {
      lappend nodes [list $iterm register {} [::skew::arrival [::skew::iterm_name $iterm]] 1]
    }
  }
  return $nodes
}

# every group's {value weight}, partitions shifted by offset
proc ::skew::groups {nodes offset} {
  set out {}
  foreach node $nodes {
    lassign $node iterm kind children value weight
    switch -- $kind {
      node { lappend out {*}[::skew::groups $children $offset] }
      partition { lappend out [list [expr {$value + $offset}] 0] }
      default { lappend out [list $value $weight] }
    }
  }
  return $out
}

# the latest arrival under a node, groups later than the target counted at the target
proc ::skew::latest {node offset target} {
  lassign $node iterm kind children value weight
  switch -- $kind {
    node {
      set latest -1e9
      foreach child $children {
        set latest [expr {max($latest, [::skew::latest $child $offset $target])}]
      }
      return $latest
    }
    partition { return [expr {min($target, $value + $offset)}] }
    default { return [expr {min($target, $value)}] }
  }
}

proc ::skew::insert_chain {iterm stages} {
  variable delay_master
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  for {set i 0} {$i < $stages} {incr i} {
    set upstream [$iterm getNet]
    $iterm disconnect
    set name skew_delay_$count
    incr count
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    set delay [odb::dbInst_create $block $master $name]
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    $iterm connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set iterm [$delay findITerm A]
  }
}

# top-down: each node gets the delay that its latest group lacks, less what its parents gave
proc ::skew::assign {nodes offset target given} {
  variable step
  set plan {}
  foreach node $nodes {
    lassign $node iterm kind children value weight
    set latest [::skew::latest $node $offset $target]
    if {$latest < -1e8} {
      # no register or partition below this node
      continue
    }
    set lack [expr {$target - $latest - $given}]
    set stages [expr {int(floor($lack / $step + 0.3))}]
    if {$stages > 0} {
      lappend plan [list $iterm $stages]
    } else {
      set stages 0
    }
    if {$kind eq "node"} {
      lappend plan {*}[::skew::assign $children $offset $target [expr {$given + $stages * $step}]]
    }
  }
  return $plan
}

# The tree builder's delay chain at the root of the register tree (delaybuf_*), which it adds so that the registers
# meet the partitions' insertion delay. The balance below then delayed the whole macro tree as well, since the
# registers behind the clock gates came out later still: on top-14's routed tree (slow corner, extracted wires) four
# skew_delay buffers at the macro tree's root and eleven delaybuf buffers at the register tree's root carried about
# 130 ps each of delay that both trees shared, and every register sat at about 950 ps. The lookup inputs' window
# between setup and hold shrinks with that latency (sign-off's 5% derates apply to all of it, on the reference
# register and the capturing register alike: setup +133 ps and hold -130 ps at SS on top-14). The chain is taken out
# before the balance, which then adds to the register tree only what it lacks against the partitions.
proc ::skew::strip_root_delay {} {
  set root [::skew::root_net]
  set removed 0
  for {set round 0} {$round < 64} {incr round} {
    set found ""
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set found [$iterm getInst]
        break
      }
    }
    if {$found eq ""} {
      break
    }
    set out_net [[$found findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $root
    }
    [$found findITerm A] disconnect
    [$found findITerm Y] disconnect
    odb::dbInst_destroy $found
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "skew_balance: $removed delay buffers of the tree builder taken out at the root"
  return $removed
}

# One buffer beside the clock mux drives the root net. The mux (AO22x2) drove the wire to the macro tree's root,
# 130 um away, itself: on top-14 (SS, extracted) the mux took 91 ps with an output slew of 148 ps, and the first
# buffer on that wire 67 ps. The buffer's input sees a short wire; the rest of the tree hangs on its output.
proc ::skew::root_buffer {} {
  variable tree_master
  set block [ord::get_db_block]
  set mux [$block findInst u_clocks.u_clock_mux.u_mux]
  set root [[$mux findITerm Y] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set net [odb::dbNet_create $block skew_root_y]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_master] skew_root]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "skew_balance: skew_root drives the [llength $loads] loads of the clock mux"
  # The port buffer on scan_clk (placement's, a BUFx3 at the south edge) drives the 200 um wire up to the mux: on
  # top-14 the shift clock reached the mux's output 290 ps after the port at SS (extracted), and shift hold at the
  # lookup inputs was 27 ps worse than functional hold. It gets the tree's buffer.
  set scan_net [[$block findBTerm scan_clk] getNet]
  foreach iterm [$scan_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      puts "skew_balance: [$inst getName] on scan_clk from [[$inst getMaster] getName] to $tree_master"
      $inst swapMaster [[ord::get_db] findMaster $tree_master]
    }
  }
}

# Placement's timing repair may copy the clock mux: in top-15's attempts clone_1_u_clocks.u_clock_mux.u_mux, placed
# in the spine's east half, drove two partitions and six registers on a tree of their own (clonenet_1_core_clk), which
# the balance below, walking from the mux, did not see, and the tree builder built a small tree on the clk port's net
# to the two muxes. The copy's loads go back onto the mux's net, the copy is removed, and so are the buffers that fed
# only the copy.
proc ::skew::unclone_mux {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clocks.u_clock_mux.u_mux]
  if {$mux eq "NULL"} {
    error "skew_balance: clock mux u_clocks.u_clock_mux.u_mux not found"
  }
  set root [[$mux findITerm Y] getNet]
  set removed 0
  foreach inst [$block getInsts] {
    if {$inst eq $mux || ![string match *u_clocks.u_clock_mux.u_mux [$inst getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $root
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    puts "skew_balance: [$inst getName], a copy of the clock mux, removed; its [llength $loads] loads on [$root getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
    # buffers whose only load was the copy
    while {[llength $inputs] > 0} {
      set net [lindex $inputs 0]
      set inputs [lrange $inputs 1 end]
      set has_load 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set has_load 1
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$has_load || [llength [$net getBTerms]] > 0 || $driver eq ""} {
        continue
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set upstream [[$driver findITerm A] getNet]
      puts "skew_balance: [$driver getName], left without a load, removed"
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$upstream ne "NULL"} {
        lappend inputs $upstream
      }
    }
  }
  return $removed
}

# The partitions on repeater chains of their own from the root net. Once the clock gates have left it, the tree
# builder's macro tree drives the eight partition pins over an H-tree laid out for 98 sinks: on top-16's placement
# (trial with the root chain out, slow corner, placement estimate) the clock went from the root west to x 179 um,
# back east to 309 um and west again to u_bank0's pin at 201 um, about 530 um of wire and 13 buffers, where the pin
# lies 263 um from the mux, and the partitions' pins came out at 600 to 621 ps. Since the registers keep the
# partitions' offset, that latency set every register's. Each partition pin is driven instead along its Manhattan
# path from the root driver, first along the spine, then across to the pin, by BUFx12 repeaters every
# 90 um, the first beside the root driver so that the root net carries no long wire. The macro tree's
# buffers left without a load are removed; the balance then brings the partitions to one arrival.
proc ::skew::partition_tree {} {
  variable tree_master
  set step_um 90.0
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set step [expr {round($step_um * $units)}]
  set master [[ord::get_db] findMaster $tree_master]
  set root [::skew::root_net]
  # with the root buffer in, the tree hangs on its output
  set skew_root [$block findInst skew_root]
  if {$skew_root ne "NULL"} {
    set root [[$skew_root findITerm Y] getNet]
  }
  lassign [[[$root getFirstOutput] getInst] getLocation] x0 y0
  set freed {}
  set built 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "fib_bank"} {
      continue
    }
    set pin [$inst findITerm clk]
    set old [$pin getNet]
    lassign [$pin getAvgXY] ok xp yp
    if {!$ok} {
      error "skew_balance: no location for [$inst getName]/clk"
    }
    set length [expr {abs($xp - $x0) + abs($yp - $y0)}]
    # points along the path: at the root, then every step
    set points [list [list $x0 $y0]]
    for {set d $step} {$d < $length} {incr d $step} {
      if {$d <= abs($xp - $x0)} {
        set px [expr {$x0 + ($xp >= $x0 ? $d : -$d)}]
        set py $y0
      } else {
        set px $xp
        set rest [expr {$d - abs($xp - $x0)}]
        set py [expr {$y0 + ($yp >= $y0 ? $rest : -$rest)}]
      }
      lappend points [list $px $py]
    }
    $pin disconnect
    set upstream $root
    foreach point $points {
      set name skew_bank_$buffers
      incr buffers
      set net [odb::dbNet_create $block ${name}_y]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      set upstream $net
    }
    $pin connect $upstream
    utl::info FLW 983 [format "skew_balance: %s/clk from %s onto a chain of %d buffers (%.1f um)" [$inst getName] \
      [$old getName] [llength $points] [expr {$length / double($units)}]]
    lappend freed $old
    incr built
  }
  # the macro tree's buffers without loads, up to the root
  set removed 0
  while {[llength $freed] > 0} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {$net eq $root} {
      continue
    }
    set has_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set has_load 1
      }
    }
    set driver [$net getFirstOutput]
    if {$has_load || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend freed $input_net
    }
  }
  puts "skew_balance: $built partitions on chains of their own, $buffers repeaters, $removed macro tree buffers removed"
  return $built
}

proc ::skew::root_net {} {
  set mux [[ord::get_db_block] findInst u_clocks.u_clock_mux.u_mux]
  if {$mux eq "NULL"} {
    error "skew_balance: clock mux u_clocks.u_clock_mux.u_mux not found"
  }
  return [[$mux findITerm Y] getNet]
}

proc ::skew::weighted_quantile {groups share} {
  set sorted [lsort -real -decreasing -index 0 [lsearch -all -inline -not -index 1 $groups 0]]
  set total [tcl::mathop::+ {*}[lmap g $sorted {lindex $g 1}]]
  set seen 0
  foreach group $sorted {
    lassign $group value weight
    incr seen $weight
    if {$seen > $share * $total} {
      return $value
    }
  }
  return [lindex $sorted end 0]
}

proc ::skew::summary {label groups} {
  set registers [lsearch -all -inline -not -index 1 $groups 0]
  set values [lmap g $registers {lindex $g 0}]
  set weights [lmap g $registers {lindex $g 1}]
  set sum 0.0
  foreach v $values w $weights {
    set sum [expr {$sum + $v * $w}]
  }
  set mean [expr {$sum / [tcl::mathop::+ {*}$weights]}]
  puts [format "skew_balance: %s: %d register groups, %d registers, %.1f to %.1f ps, mean %.1f ps" $label \
    [llength $registers] [tcl::mathop::+ {*}$weights] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $mean]
  return $mean
}

# A register on a net that also drives tree buffers hangs on an upper level of the tree: the scan chains' lockup
# latches are stitched to the clock before the tree is built, and the tree builder left scan_lockup_15, placed in the
# channel between two partitions, on a level-four net whose driver stands 100 um away in the spine (clock slew
# 102 ps at TT against 60 ps, sign-off run signoff-top-3; every leaf of the tree is as far). Each such register gets a
# clock buffer of its own beside it, so that the long wire ends on the buffer's input.
proc ::skew::isolate {nodes} {
  variable isolated
  set added 0
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach node $nodes {
    lassign $node iterm kind children
    if {$kind ne "node"} {
      continue
    }
    foreach child $children {
      lassign $child pin child_kind
      if {$child_kind ne "register"} {
        continue
      }
      set name skew_isolate_$isolated
      incr isolated
      set upstream [$pin getNet]
      $pin disconnect
      set net [odb::dbNet_create $block ${name}_y]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $pin connect $net
      lassign [[$pin getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      utl::info FLW 980 "skew_balance: [::skew::iterm_name $pin] on [$upstream getName], a net of the tree's upper levels, gets buffer $name"
      incr added
    }
    incr added [::skew::isolate $children]
  }
  return $added
}

# Nets of the register tree, the tree builder's second tree behind clkbuf_regs_0_*, each as
# {net points arrival}: the locations of its driver and loads, and the arrival at its driver's output.
proc ::skew::register_tree_nets {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_0_* [$inst getName]]} {
      lappend roots $inst
    }
  }
  if {[llength $roots] == 0} {
    error "skew_balance: the tree builder's register tree (clkbuf_regs_0_*) not found"
  }
  set out {}
  set pending $roots
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set points [list [$inst getLocation]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [[$iterm getInst] getLocation]
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [$iterm getInst]
        }
      }
    }
    lappend out [list $net $points [::skew::arrival [::skew::iterm_name $output]]]
  }
  return $out
}

# the registers' mean arrival below a tree node's output net
proc ::skew::mean_below {net} {
  set values {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [::skew::pass_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend values {*}[::skew::mean_below [$output getNet]]
    } elseif {[get_property [get_pins [::skew::iterm_name $iterm]] is_register_clock]} {
      lappend values [::skew::arrival [::skew::iterm_name $iterm]]
    }
  }
  return $values
}

# gate (a clock gate), partition (a hardened block) or nothing
proc ::skew::sink_kind {inst} {
  if {[[$inst getMaster] isBlock]} {
    return partition
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  return ""
}

# a gate's or partition's clock input: the input pin on a clock net
proc ::skew::clock_pin {inst} {
  if {![[$inst getMaster] isBlock]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "skew_balance: no clock pin on [$inst getName]"
}

# Clock gates onto the register tree. The tree builder puts every clock gate on the macro tree with the partitions,
# which forks from the register tree at the clock mux, so a path between a gated and a free register shares no clock
# buffer and sign-off's 5% derates count on its whole latency in both directions (the engine-to-AXI setup paths of
# signoff-top-3 got 17 ps back from clock reconvergence of about 90 ps). Each gate is driven instead from the register
# tree net that arrives latest while leaving its registers no later than the free registers' mean, among those with a
# pin within 150 um of the gate (else the nearest), through a BUFx12 placed at that pin, so that the tree's net sees
# one more input and not the wire to the gate; the balance below then adds what each group still lacks. Buffers of the
# macro tree left without a load are removed.
proc ::skew::retap_gates {offset} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set tree [::skew::register_tree_nets]
  set tree_nets [dict create]
  foreach entry $tree {
    dict set tree_nets [[lindex $entry 0] getName] 1
  }
  set free {}
  foreach entry $tree {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [get_property [get_pins [::skew::iterm_name $iterm]] is_register_clock]} {
        lappend free [::skew::arrival [::skew::iterm_name $iterm]]
      }
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]
  set moved 0
  set freed {}
  set gates {}
  foreach inst [$block getInsts] {
    set kind [::skew::sink_kind $inst]
    # Partitions stay on the macro tree: the register tree's nets that arrive early enough for them pass 20 to 360 um
    # from their clock pins, and a trial that drove them over that wire from one BUFx12 put three partitions 180 to
    # 380 ps late (on top-12's placement, placement estimate); the macro tree has repeaters along those wires.
    if {$kind ne "gate"} {
      continue
    }
    set clock_pin [::skew::clock_pin $inst]
    set upstream [$clock_pin getNet]
    if {$upstream eq "NULL" || [dict exists $tree_nets [$upstream getName]]} {
      continue
    }
    if {$kind eq "gate"} {
      set below [::skew::mean_below [[$inst findITerm GCLK] getNet]]
      if {[llength $below] == 0} {
        continue
      }
      set depth [expr {[tcl::mathop::+ {*}$below] / double([llength $below]) - \
        [::skew::arrival [::skew::iterm_name $clock_pin]]}]
    } else {
      # a partition's registers count at its pin's arrival plus the partitions' offset
      set depth $offset
    }
    # the BUFx12 at the tap and its wire to the sink, about 40 ps
    set latest [expr {$free_mean - $depth - 40.0}]
    lassign [$clock_pin getAvgXY] ok x y
    set best ""
    foreach near {1 0} {
      foreach entry $tree {
        lassign $entry net points time
        set distance 1e9
        foreach point $points {
          lassign $point nx ny
          set d [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]
          if {$d < $distance} {
            set distance $d
            set at $point
          }
        }
        if {$time > $latest || ($near && $distance > 150.0)} {
          continue
        }
        set key [expr {$near ? -$time : $distance}]
        if {$best eq "" || $key < [lindex $best 0]} {
          set best [list $key $net $distance $time $at]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      utl::warn FLW 981 "skew_balance: no register tree net early enough for [$inst getName], left on the macro tree"
      continue
    }
    lassign $best key net distance time at
    set name skew_gate_$moved
    set tap [odb::dbNet_create $block ${name}_y]
    $tap setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap
    $clock_pin disconnect
    $clock_pin connect $tap
    $buffer setLocation {*}$at
    $buffer setPlacementStatus PLACED
    utl::info FLW 982 [format "skew_balance: %s from %s to %s (%.1f ps, driver %.1f um away), registers %.1f ps below" \
      [$inst getName] [$upstream getName] [$net getName] $time $distance $depth]
    lappend freed $upstream
    lappend gates [list $inst $buffer $kind]
    incr moved
  }
  # tree buffers of the macro tree whose loads all moved
  set removed 0
  while {[llength $freed] > 0} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    set loads [lsearch -all -inline -not [lmap i [$net getITerms] {$i isInputSignal}] 0]
    if {[llength $loads] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend freed $input_net
    }
  }
  puts [format "skew_balance: %d clock gates moved onto the register tree (free registers' mean %.1f ps), %d macro tree buffers removed" $moved $free_mean $removed]
  # The estimate above leaves out the wire to the tap and the gate's new input slew: a gate whose registers come out
  # more than 10 ps after the free registers' mean is driven from the net one level up, up to three rounds.
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set free {}
    foreach entry [::skew::register_tree_nets] {
      foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_pins [::skew::iterm_name $iterm]] is_register_clock]} {
          lappend free [::skew::arrival [::skew::iterm_name $iterm]]
        }
      }
    }
    set free_mean [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]
    set raised 0
    foreach gate $gates {
      lassign $gate inst buffer kind
      if {$kind eq "gate"} {
        set below [::skew::mean_below [[$inst findITerm GCLK] getNet]]
        set late [expr {[tcl::mathop::+ {*}$below] / double([llength $below]) - $free_mean}]
      } else {
        set late [expr {[::skew::arrival [::skew::iterm_name [::skew::clock_pin $inst]]] + $offset - $free_mean}]
      }
      if {$late <= 10.0} {
        continue
      }
      set input [$buffer findITerm A]
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || [string match clkbuf_regs_0_* [[$driver getInst] getName]]} {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      $input disconnect
      $input connect $parent
      # at the parent net's point nearest the sink
      lassign [[::skew::clock_pin $inst] getAvgXY] ok x y
      set distance 1e18
      foreach iterm [$parent getITerms] {
        lassign [[$iterm getInst] getLocation] nx ny
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$d < $distance && [$iterm getInst] ne $buffer} {
          set distance $d
          set at [list $nx $ny]
        }
      }
      $buffer setLocation {*}$at
      incr raised
    }
    puts [format "skew_balance: round %d, free registers' mean %.1f ps, %d gates raised one level" $round $free_mean \
      $raised]
    if {$raised == 0} {
      break
    }
  }
  return $moved
}

proc ::skew::balance {tail passes} {
  variable count
  ::skew::unclone_mux
  estimate_parasitics -placement
  set root [::skew::root_net]
  set nodes [::skew::walk $root 0]
  set groups [::skew::groups $nodes 0]
  set mean [::skew::summary "before" $groups]
  set partitions [lsearch -all -inline -index 1 $groups 0]
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "fib_bank"} {
      incr placed
    }
  }
  if {[llength $partitions] != $placed} {
    error "skew_balance: the tree below the clock mux reaches [llength $partitions] of $placed partitions"
  }
  set partition_mean [expr {[tcl::mathop::+ {*}[lmap g $partitions {lindex $g 0}]] / double([llength $partitions])}]
  # partitions keep their offset from the registers' mean
  set offset [expr {$mean - $partition_mean}]
  puts [format "skew_balance: %d partition clock pins, mean %.1f ps, offset %.1f ps" [llength $partitions] \
    $partition_mean $offset]
  # The offset stands as the tree builder left it; the root's delay chain and the mux's load go after it is taken,
  # and once the gates have moved the partitions go onto chains of their own. SKEW_ROOT=0 leaves all three out.
  # Trial on top-16's tree (slow corner, placement estimate, after port_tree.tcl and detailed placement, each mode in
  # a session of its own): with them the port registers sat at a mean of 747.7 ps against 975.8 ps without, the
  # lookup inputs' worst sum of setup and hold slack came to +3.3 ps (req1_valid) and +17.8 ps (req1_dst[63])
  # against -14.7 and 0.0 ps, none of 298 inputs below zero against two, and setup WNS -68.6 ps, TNS -1.53 ns against
  # -94.8 ps, -4.50 ns. In top-15 the clock gates found no register tree net to move to, because the tree stage had
  # copied and moved the clock mux (see flow/colugo_fib/pre_cts.tcl).
  set lean [expr {![info exists ::env(SKEW_ROOT)] || $::env(SKEW_ROOT)}]
  if {$lean} {
    ::skew::strip_root_delay
    ::skew::root_buffer
    estimate_parasitics -placement
    set nodes [::skew::walk $root 0]
    ::skew::summary "root chain out, root buffer in" [::skew::groups $nodes $offset]
  }
  if {[::skew::retap_gates $offset] > 0} {
    estimate_parasitics -placement
    set nodes [::skew::walk $root 0]
  }
  if {$lean} {
    ::skew::partition_tree
    estimate_parasitics -placement
    set nodes [::skew::walk $root 0]
    ::skew::summary "partitions on their own chains" [::skew::groups $nodes $offset]
  }
  if {[::skew::isolate $nodes] > 0} {
    estimate_parasitics -placement
    set nodes [::skew::walk $root 0]
  }
  set groups [::skew::groups $nodes $offset]
  ::skew::summary "gates moved, before the delay chains" $groups
  set target [::skew::weighted_quantile $groups $tail]
  # no later than the partitions, which get no delay of their own beyond their offset: with the root's chain out they
  # may be the latest group
  set partition_latest [tcl::mathfunc::max {*}[lmap g [lsearch -all -inline -index 1 $groups 0] {lindex $g 0}]]
  puts [format "skew_balance: registers' target %.1f ps, latest partition with its offset %.1f ps" $target \
    $partition_latest]
  set target [expr {max($target, $partition_latest)}]
  puts [format "skew_balance: target %.1f ps (%.1f%% of the registers later)" $target [expr {100.0 * $tail}]]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set plan [::skew::assign $nodes $offset $target 0.0]
    set stages [tcl::mathop::+ 0 {*}[lmap p $plan {lindex $p 1}]]
    puts "skew_balance: pass $pass, $stages delay buffers at [llength $plan] points"
    if {$stages == 0} {
      break
    }
    foreach entry $plan {
      ::skew::insert_chain {*}$entry
    }
    estimate_parasitics -placement
    set nodes [::skew::walk [::skew::root_net] 0]
    set groups [::skew::groups $nodes $offset]
    ::skew::summary "after pass $pass" $groups
  }
  set partitions [lsearch -all -inline -index 1 [::skew::groups $nodes 0] 0]
  puts [format "skew_balance: partition clock pins %s ps" [join [lmap g $partitions {format %.1f [lindex $g 0]}] " "]]
  puts "skew_balance: $count delay buffers in all"
}
