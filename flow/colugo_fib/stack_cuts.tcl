# More cuts in the partitions' stacked vias after flow/colugo_fib/stack_vias.tcl has narrowed them. Narrowing keeps
# 24 of the 36 M6 to M7 cuts and 24 of the 42 M7 to M8 cuts at each strap crossing, and a copy of top-23 with only
# that change read a static drop of 1.628% (VSS) and 1.609% (VDD) against 1.6% in sign-off's ir check (1.583% and
# 1.505% before). Within the same M7 landings, so that no signal wire is touched:
# - M7 to M8: each four-column via (cuts 32 nm at a 114 nm pitch) becomes one of eight columns at a 78 nm pitch (46 nm
#   apart, the deck asks 45), 26 nm inside the 630 nm landing on both sides: 24 cuts in place of 12;
# - M8 to M9: each two-row, fourteen-column via under a 1.6 um strap (cuts 40 nm at 114 nm) becomes one of three rows
#   and sixteen columns at a 98 nm pitch (58 nm apart, the deck asks 57), with 20 nm of M8 around the array, 45 nm of
#   M9 on the strap's sides: 48 cuts in place of 28.
# Only the stacks over the partitions change. The M8 that these add lies within them, where the top has no signal wire (its signals stop at M7).
# Runs after the repair round's detailed routing (mk/flow.mk), on a copy of its 5_route.odb; with ::stack_cuts_trial
# set, it works on the database that the caller has loaded and writes nothing.
if {![info exists ::stack_cuts_trial]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_route.odb 5_route.sdc
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc stack_cuts_error {message} {
  error "stack_cuts: $message"
}

# a via like the template, with its generate rule, from the given array
proc stack_cuts_via {name template cut_x cut_y space_x space_y bottom_x bottom_y top_x top_y rows columns} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set model [$block findVia $template]
  if {$model eq "NULL" || ![$model hasParams]} {
    stack_cuts_error "no generated via $template to copy"
  }
  set params [$model getViaParams]
  $params setXCutSize $cut_x
  $params setYCutSize $cut_y
  $params setXCutSpacing $space_x
  $params setYCutSpacing $space_y
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $params setXOrigin 0
  $params setYOrigin 0
  $params setXTopOffset 0
  $params setYTopOffset 0
  $params setXBottomOffset 0
  $params setYBottomOffset 0
  set via [odb::dbVia_create $block $name]
  if {[$model getViaGenerateRule] ne "NULL"} {
    $via setViaGenerateRule [$model getViaGenerateRule]
  }
  $via setViaParams $params
  return $via
}

# shape extent of a via on a layer: {xmin ymin xmax ymax} relative to its origin
proc stack_cuts_extent {via layer_name} {
  set extent {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
      continue
    }
    if {$extent eq {}} {
      set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $extent x0 y0 x1 y1
      set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  return $extent
}

set v7_old via7_8_1600_288_3_4_114_114
set v8_old via8_9_1600_288_2_14_114_114
# M7 to M8: 3 x 8 cuts of 32 nm, 46 nm apart in x and 82 nm in y (the old rows), M8 11 nm beyond the cuts in x
set v7_new [stack_cuts_via via7_8_stack_3_8_78_114 $v7_old 32 32 46 82 0 0 11 0 3 8]
# M8 to M9: 3 x 16 cuts of 40 nm, 58 nm apart, M8 20 nm around them, M9 45 nm beyond them in x
set v8_new [stack_cuts_via via8_9_stack_3_16_98_98 $v8_old 40 40 58 58 20 20 45 20 3 16]

# the new vias' shapes against the landings that they must stay in
set m7_landing [stack_cuts_extent [$block findVia via6_7_1600_288_3_4_114_114] M7]
set v7_m7 [stack_cuts_extent $v7_new M7]
set v7_cut [stack_cuts_extent $v7_new V7]
set v7_m8 [stack_cuts_extent $v7_new M8]
set v8_cut [stack_cuts_extent $v8_new V8]
set v8_m8 [stack_cuts_extent $v8_new M8]
set v8_m9 [stack_cuts_extent $v8_new M9]
set old_m9 [stack_cuts_extent [$block findVia $v8_old] M9]
puts "stack_cuts: M7 landing $m7_landing; new M7 to M8 via: M7 $v7_m7, V7 $v7_cut, M8 $v7_m8"
puts "stack_cuts: new M8 to M9 via: M8 $v8_m8, V8 $v8_cut, M9 $v8_m9 (old M9 $old_m9)"
lassign $m7_landing lx0 ly0 lx1 ly1
lassign $v7_cut cx0 cy0 cx1 cy1
if {$cx0 - $lx0 < 11 || $lx1 - $cx1 < 11 || $cy0 < $ly0 || $cy1 > $ly1} {
  stack_cuts_error "the new M7 to M8 cuts ($v7_cut) leave the M7 landing ($m7_landing) or its 11 nm enclosure"
}
lassign $v8_m9 mx0 my0 mx1 my1
lassign $old_m9 ox0 oy0 ox1 oy1
if {$mx0 < $ox0 || $mx1 > $ox1} {
  stack_cuts_error "the new M8 to M9 via's M9 ($v8_m9) is wider than the strap ($old_m9)"
}

# only the stacks over the partitions: the spine keeps the stacks that passed drc
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fib_bank"} {
    set bbox [$inst getBBox]
    lappend partitions [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}
if {[llength $partitions] != 8} {
  stack_cuts_error "found [llength $partitions] partitions, not 8"
}
proc stack_cuts_over {partitions x y} {
  foreach box $partitions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set swapped [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set name [[$box getBlockVia] getName]
        if {($name eq $v7_old || $name eq $v8_old) && [stack_cuts_over $partitions {*}[$box getViaXY]]} {
          lappend boxes $box
        }
      }
    }
    foreach box $boxes {
      set name [[$box getBlockVia] getName]
      lassign [$box getViaXY] x y
      set shape_type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [expr {$name eq $v7_old ? $v7_new : $v8_new}] $x $y $shape_type
      dict incr swapped $name
    }
  }
}
foreach name [list $v7_old $v8_old] {
  if {![dict exists $swapped $name]} {
    stack_cuts_error "no $name found: stack_vias.tcl has not run on this database"
  }
}
puts "stack_cuts: [dict get $swapped $v7_old] M7 to M8 vias and [dict get $swapped $v8_old] M8 to M9 vias given more cuts"
if {![info exists ::stack_cuts_trial]} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "stack_cuts: written 5_route.odb"
}
