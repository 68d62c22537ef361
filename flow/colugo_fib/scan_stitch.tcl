set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set divider u_clocks.u_divider.u_icg

# a flop is in the AXI domain when its clock comes from the divider gate, through buffers or entry gates
proc clock_domain {flop divider} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return core
    }
    if {[$driver getName] eq $divider} {
      return axi
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      return core
    }
    set net [[$driver findITerm $input] getNet]
  }
  return core
}

proc add_cell {block master name connections x y} {
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {block inst pin name} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# top flops, core domain by location then the AXI domain, in equal shares
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[clock_domain $inst $divider] eq "axi"} {
    lappend axi_flops [list $inst $x $y]
  } else {
    lappend core_flops [list $inst $x $y]
  }
}
set flops {}
foreach entry [concat [lsort -integer -index 1 $core_flops] [lsort -integer -index 1 $axi_flops]] {
  lappend flops [lindex $entry 0]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fib_bank"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set chains 16
set bank_chains 4
if {[llength $banks] * $bank_chains != 2 * $chains} {
  utl::error FLW 961 "[llength $banks] banks of $bank_chains chains do not fill $chains chains two at a time"
}

# each chain: its port, two chains of one bank (joined in the RTL), its share of the top flops, its port
proc driver_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$source getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$source getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bank [lindex $banks [expr {$chain / 2}]]
  set first_bit [expr {($chain % 2) * 2}]
  set expected [list "scan_in\[$chain\]" "[$bank getName]/scan_out\[$first_bit\]"]
  foreach segment {0 1} {
    set in_pin [$bank findITerm "scan_in\[[expr {$first_bit + $segment}]\]"]
    set net [$in_pin getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver ne [lindex $expected $segment]} {
      utl::error FLW 964 "[$bank getName]/[[$in_pin getMTerm] getName] is driven by '$driver', not [lindex $expected $segment]"
    }
  }
  set net [output_net $block $bank "scan_out\[[expr {$first_bit + 1}]\]" "[$bank getName]_scan_out_[expr {$first_bit + 1}]"]

  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set share [lrange $flops $first $last]

  # The chain ends on the flop of its last clock domain nearest its scan_out port, so that the port's path is short,
  # and never on the first stage of a reset synchronizer.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set port_box [[lindex [$out_port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set last_domain [clock_domain [lindex $share end] $divider]
  set nearest -1
  set nearest_distance 0
  for {set i 0} {$i < [llength $share]} {incr i} {
    set flop [lindex $share $i]
    if {[string match *stage1_q* [$flop getName]] || [clock_domain $flop $divider] ne $last_domain} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $i
      set nearest_distance $distance
    }
  }
  if {$nearest < 0} {
    utl::error FLW 965 "scan chain $chain: no flop can end it"
  }
  set share [concat [lreplace $share $nearest $nearest] [list [lindex $share $nearest]]]
  set domain core
  set previous $bank
  foreach flop $share {
    # a latch open in the low phase of the launching core clock holds the bit for the AXI flop after it
    if {$domain eq "core" && [clock_domain $flop $divider] eq "axi"} {
      lassign [$flop getLocation] x y
      set clock_net [[$bank findITerm clk] getNet]
      set held [odb::dbNet_create $block "scan_chain_${chain}_lockup"]
      add_cell $block $lockup_master "scan_lockup_$chain" [dict create D $net CLK $clock_net Q $held] $x $y
      set net $held
      set domain axi
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop QN "scan_chain_${chain}_[$flop getId]"]
    set previous $flop
  }

  lassign [$previous getLocation] x y
  set tie [$out_port getNet]
  if {$tie ne "NULL"} {
    $out_port disconnect
    if {![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $out_port connect $out_net
  add_cell $block $buffer_master "scan_out_buffer_$chain" [dict create A $net Y $out_net] $x $y
  utl::info FLW 962 "scan chain $chain: bank [$bank getName], [expr {$last - $first + 1}] top flops"
}
utl::info FLW 963 "$lockups lockup latches"

# port buffers of the placer and the chain cells join the supply nets
global_connect
