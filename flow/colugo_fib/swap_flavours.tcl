# Flavour swaps on a routed database, from a table (ECO_SWAPS): each row names an instance, its present cell and the
# cell of another flavour that replaces it. A flavour swap keeps the outline and the pins, so no wire changes; the
# final stage writes the GDS again. A row whose instance is missing, or whose present cell differs from the table's,
# or whose new cell is not a flavour of the same cell, stops the stage. Reads and writes 5_route.odb in the results
# folder of its variant (mk/flow.mk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

proc swap_error {message} {
  error "swap_flavours: $message"
}

set block [ord::get_db_block]
set db [ord::get_db]
set table $::env(ECO_SWAPS)
if {![file exists $table]} {
  swap_error "no table $table"
}
# the cell's name without its flavour suffix: BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t
proc swap_stem {master} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> stem]} {
    swap_error "$master is no ASAP7 cell with a flavour"
  }
  return $stem
}

set stream [open $table]
set count 0
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] < 3} {
    swap_error "unparsed row: $line"
  }
  lassign $fields name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    swap_error "no instance $name"
  }
  set present [[$inst getMaster] getName]
  if {$present ne $old} {
    swap_error "$name is $present, the table says $old"
  }
  if {[swap_stem $old] ne [swap_stem $new]} {
    swap_error "$name: $old and $new are not flavours of one cell"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    swap_error "no cell $new"
  }
  if {![$inst swapMaster $master]} {
    swap_error "$name: swapMaster to $new refused"
  }
  puts "swap_flavours: $name $old -> $new"
  incr count
}
close $stream
if {$count == 0} {
  swap_error "the table $table swaps nothing"
}
puts "swap_flavours: $count instances swapped"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "swap_flavours: written 5_route.odb"
