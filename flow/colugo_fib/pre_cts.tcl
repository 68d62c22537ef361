# the platform estimates clock wires at 51 ohm/um, while the router puts the tree on M4 to M6
set_wire_rc -clock -layer M5

# The tree builder's latency balancing finds no clock path through the divider gate to the AXI flops while axi_clk
# is a generated clock, and pads that branch by about a nanosecond. The tree is built with the gate's output seen as
# gated clk; the post-tree hook sources the constraints again, which create axi_clk anew.
delete_generated_clock [get_clocks axi_clk]

# The clock root stands at the spine's south edge above the clk pin, where the plan puts it. Global placement is free
# to move the clock mux, whose output net the tree builder has not yet built: in top-15's first attempt it went to the
# die's south edge in the channel between u_bank5 and u_bank6, 110 um from the spine, and the tree came out with a
# second copy of the mux driving two partitions and six registers on their own tree. The next detailed placement
# moves the cells under it; a fixed cell (a tap) in the way moves the mux east a site at a time.
source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mux [$block findInst u_clocks.u_clock_mux.u_mux]
set clk_boxes [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes]
set clk_x [expr {([[lindex $clk_boxes 0] xMin] + [[lindex $clk_boxes 0] xMax]) / 2}]
set spine_floor [expr {round(([lindex $::floorplan(spine) 1] + 1.0) * $units)}]
# The rows are cut into segments by the partitions' halos: the root row is the lowest segment above the spine's floor
# that spans the clk pin's x with room for the mux. In top-16's third attempt the mux stood in a segment picked by its
# y alone and on the die's site grid, which failed check_placement (DPL-0004, not placed in rows).
set mux_width [[$mux getMaster] getWidth]
set root_row ""
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  if {$row_y < $spine_floor || $clk_x < [$box xMin] || $clk_x + $mux_width > [$box xMax]} {
    continue
  }
  if {$root_row eq "" || $row_y < [lindex [$root_row getOrigin] 1]} {
    set root_row $row
  }
}
if {$root_row eq ""} {
  error "pre_cts: no row above the spine's floor spans the clk pin's x"
}
set site_width [[$root_row getSite] getWidth]
lassign [$root_row getOrigin] row_x root_y
set root_x [expr {$row_x + (($clk_x - $row_x) / $site_width) * $site_width}]
set mux_height [[$mux getMaster] getHeight]
for {set step 0} {$step < 200} {incr step} {
  set blocked 0
  foreach inst [$block getInsts] {
    if {$inst eq $mux || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $root_x + $mux_width && [$box xMax] > $root_x && [$box yMin] < $root_y + $mux_height && \
        [$box yMax] > $root_y} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    break
  }
  incr root_x $site_width
}
if {$blocked} {
  error "pre_cts: no free place for the clock mux within 200 sites east of the clk pin"
}
$mux setOrient [$root_row getOrient]
$mux setLocation $root_x $root_y
# FIRM, not PLACED: the tree builder's clock gate cloning (TritonCTS::cloneClockGaters) leaves a fixed driver alone,
# but otherwise splits the sinks of core_clk at every Steiner edge longer than its maximum wire length, makes a copy
# of the mux for each group beyond the first and moves the mux and each copy to the middle of their groups. That is
# where top-15's copy and the mux's move came from (in top-16's second attempt the partitions' pins came out at
# 1,144 to 1,162 ps). Do-not-touch is no answer: the tree builder then stops with ODB-0370 when it buffers the clk
# net at the mux's input (top-16's first attempt). skew_balance.tcl's unclone step stays as a guard.
$mux setPlacementStatus FIRM
puts "pre_cts: clock mux at [$mux getLocation], clk pin at x $clk_x"
