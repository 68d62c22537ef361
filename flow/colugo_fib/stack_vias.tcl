# Stacked vias of the top grid whose M7 landing is wider than the deck's 640 nm maximum horizontal width of M7
# (rule M7.W.2). The partitions' macro grid (flow/colugo_fib/grid.tcl) joins each partition's M6 supply pins to the
# M9 straps with every cut that fits under a 1.6 um strap, which gives M7 landings of 1.542 um (0.858 um at a strap's
# end). Each such stack loses its M6 to M7 and M7 to M8 vias, and gets in their place as many of the spine's
# four-column stacks (the same two vias that the spine's M6 to M9 stacks use, whose 630 nm landings pass) as fit
# side by side within the old landing, at least 64 nm apart, the outer ones flush with its ends. The M8 to M9 vias
# stay. Runs in the repair round after the placement repairs (mk/flow.mk), on 5_4_eco_placed.odb, before detailed
# routing; with ::stack_vias_trial set, it works on the database that the caller has loaded and writes nothing.
if {![info exists ::stack_vias_trial]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_4_eco_placed.odb 5_route.sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_width [expr {round(0.640 * $dbu)}]
set min_gap [expr {round(0.064 * $dbu)}]
set narrow_names {via6_7_1600_288_3_4_114_114 via7_8_1600_288_3_4_114_114}

proc stack_vias_error {message} {
  error "stack_vias: $message"
}

# x extent of a via's shapes on one layer, relative to its origin, or {} without one
proc stack_vias_extent {via layer_name} {
  set low {}
  set high {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
      continue
    }
    set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
  }
  if {$low eq {}} {
    return {}
  }
  return [list $low $high]
}

set narrow {}
set narrow_low {}
set narrow_high {}
foreach name $narrow_names {
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    stack_vias_error "the top grid has no via $name (the spine's stacks)"
  }
  lappend narrow $via
  set extent [stack_vias_extent $via M7]
  if {$extent eq {}} {
    stack_vias_error "$name has no M7 shape"
  }
  lassign $extent low high
  set narrow_low [expr {$narrow_low eq {} ? $low : min($narrow_low, $low)}]
  set narrow_high [expr {$narrow_high eq {} ? $high : max($narrow_high, $high)}]
}
set narrow_width [expr {$narrow_high - $narrow_low}]
if {$narrow_width > $max_width} {
  stack_vias_error "the spine's stack has an M7 landing of $narrow_width nm"
}

set replaced 0
set added 0
set kept_wide 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # the wide M6 to M7 and M7 to M8 vias of each stack, by origin
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set pair "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
      if {$pair ni {{M6 M7} {M7 M8}}} {
        continue
      }
      set extent [stack_vias_extent $via M7]
      if {$extent eq {}} {
        continue
      }
      lassign $extent low high
      if {$high - $low <= $max_width} {
        continue
      }
      set key [$box getViaXY]
      dict lappend stacks $key [list $box $swire $low $high [$box getWireShapeType]]
    }
  }
  dict for {key vias} $stacks {
    lassign $key x y
    set low {}
    set high {}
    set shape_type {}
    set swire {}
    foreach entry $vias {
      lassign $entry box entry_swire entry_low entry_high entry_type
      set low [expr {$low eq {} ? $entry_low : min($low, $entry_low)}]
      set high [expr {$high eq {} ? $entry_high : max($high, $entry_high)}]
      set shape_type $entry_type
      set swire $entry_swire
    }
    set span [expr {$high - $low}]
    set count [expr {($span + $min_gap) / ($narrow_width + $min_gap)}]
    if {$count < 1} {
      stack_vias_error "$net_name stack at $x $y: its landing of $span nm takes no narrow stack"
    }
    # centres of the new stacks, as offsets of the narrow stack's origin from the old one's
    set offsets {}
    if {$count == 1} {
      lappend offsets [expr {($low + $high) / 2 - ($narrow_low + $narrow_high) / 2}]
    } else {
      set first [expr {$low - $narrow_low}]
      set last [expr {$high - $narrow_high}]
      for {set index 0} {$index < $count} {incr index} {
        lappend offsets [expr {$first + ($last - $first) * $index / ($count - 1)}]
      }
    }
    foreach entry $vias {
      odb::dbSBox_destroy [lindex $entry 0]
      incr replaced
    }
    foreach offset $offsets {
      foreach via $narrow {
        odb::dbSBox_create $swire $via [expr {$x + $offset}] $y $shape_type
        incr added
      }
    }
  }
}

# every M6 to M7 and M7 to M8 supply via now lands within the limit
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set extent [stack_vias_extent [$box getBlockVia] M7]
      if {$extent ne {} && [lindex $extent 1] - [lindex $extent 0] > $max_width} {
        incr kept_wide
      }
    }
  }
}
if {$kept_wide > 0} {
  stack_vias_error "$kept_wide supply vias still land wider than $max_width nm on M7"
}
puts "stack_vias: $replaced wide vias replaced by $added narrow ones, M7 landings of $narrow_width nm"
if {![info exists ::stack_vias_trial]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  puts "stack_vias: written 5_4_eco_placed.odb"
}
