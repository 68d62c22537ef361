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
# legalizes it.
source $::env(FLOORPLAN_NUMBERS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mux [$block findInst u_clocks.u_clock_mux.u_mux]
set clk_boxes [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes]
set clk_x [expr {([[lindex $clk_boxes 0] xMin] + [[lindex $clk_boxes 0] xMax]) / 2}]
set spine_floor [expr {round(([lindex $::floorplan(spine) 1] + 1.0) * $units)}]
set root_row ""
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= $spine_floor && ($root_row eq "" || $row_y < [lindex [$root_row getOrigin] 1])} {
    set root_row $row
  }
}
set site_width [[$root_row getSite] getWidth]
set root_x [expr {($clk_x / $site_width) * $site_width}]
$mux setOrient [$root_row getOrient]
$mux setLocation $root_x [lindex [$root_row getOrigin] 1]
$mux setPlacementStatus PLACED
# no repair may copy or resize it (a copy came out of the tree stage in top-15's attempts, see skew_balance.tcl)
$mux setDoNotTouch 1
puts "pre_cts: clock mux at [$mux getLocation], clk pin at x $clk_x"
