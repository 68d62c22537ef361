# M8 straps over the partitions. pdngen cannot lay them: in the partitions' macro grid they stop its M6 to M9 stacks,
# and in a core grid they are cut at every partition. So each partition gets a VSS and a VDD strap in every band
# between its M6 supply pins, where no stack lands, and a via to each M9 strap of the same net above it. The straps
# go in after pdngen at the floorplan stage (flow/colugo_fib/grid_post.tcl), since the top's signals stop at M7; with
# ::grid_m8_trial set, it works on the database that the caller has loaded and writes nothing. Without it, it reads
# and writes a repair round's 5_4_eco_placed.odb (the rounds after routing of commit 40568c3, outside the chain).
if {![info exists ::grid_m8_trial]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_4_eco_placed.odb 5_route.sdc
}

set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set dbu [$block getDbUnitsPerMicron]
set strap_width [expr {round(1.5 * $dbu)}]
set strap_spacing [expr {round(0.4 * $dbu)}]
set min_margin [expr {round(0.3 * $dbu)}]
set via [$block findVia via8_9_1600_1500_13_14_114_114]
if {$via eq "NULL"} {
  error "grid_m8: the top grid has no M8 to M9 via of 1.6 by 1.5 um"
}

# M9 straps and the swire that takes the new shapes, by net
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire($name) [lindex [$net getSWires] 0]
  set m9($name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set straps 0
set vias 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fib_bank"} {
    continue
  }
  set bbox [$inst getBBox]
  set x_low [$bbox xMin]
  set x_high [$bbox xMax]

  # bands of the partition's M6 supply pins
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {VDD VSS}} {
      continue
    }
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] eq "M6"} {
        lappend spans [list [$rect yMin] [$rect yMax]]
      }
    }
  }
  set bands {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $bands] > 0 && $low <= [lindex $bands end 1] + $strap_spacing} {
      lset bands end 1 [expr {max([lindex $bands end 1], $high)}]
    } else {
      lappend bands [list $low $high]
    }
  }
  if {[llength $bands] < 2} {
    error "grid_m8: [$inst getName] has [llength $bands] bands of M6 supply pins"
  }

  # one pair in each gap, centred
  for {set index 1} {$index < [llength $bands]} {incr index} {
    set gap_low [lindex $bands [expr {$index - 1}] 1]
    set gap_high [lindex $bands $index 0]
    set margin [expr {($gap_high - $gap_low - 2 * $strap_width - $strap_spacing) / 2}]
    if {$margin < $min_margin} {
      error "grid_m8: [$inst getName] gap [expr {$gap_low / double($dbu)}] to [expr {$gap_high / double($dbu)}] um is too narrow"
    }
    set centre [expr {($gap_low + $gap_high) / 2}]
    set vss_low [expr {$centre - $strap_spacing / 2 - $strap_width}]
    set vdd_low [expr {$centre + $strap_spacing / 2}]
    foreach name {VSS VDD} low [list $vss_low $vdd_low] {
      set high [expr {$low + $strap_width}]
      odb::dbSBox_create $swire($name) $m8 $x_low $low $x_high $high STRIPE
      incr straps
      foreach strap $m9($name) {
        lassign $strap left bottom right top
        if {$left >= $x_low && $right <= $x_high && $bottom <= $low && $top >= $high} {
          odb::dbSBox_create $swire($name) $via [expr {($left + $right) / 2}] [expr {($low + $high) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
}
puts "grid_m8: $straps M8 straps and $vias vias to M9 over the partitions"
if {![info exists ::grid_m8_trial]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  puts "grid_m8: written 5_4_eco_placed.odb"
}
