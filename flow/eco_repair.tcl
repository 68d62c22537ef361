# Repair round on the routed database: the slew and capacitance limits on the global routes' estimates with a margin,
# then incremental global and detailed routing of the nets that changed. Reads 5_3_fillcell.odb, writes 5_route.odb.
# Extraction comes only after the database is written, because extract_parasitics drops the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set slew_margin $::env(ECO_SLEW_MARGIN)

proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_repair.spef
  read_spef $::env(OBJECTS_DIR)/eco_repair.spef
}

# snapshot of every instance, to find what the repair adds, resizes or moves
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

set before [instance_state $block]

# repair reads the global routes' estimates, held to a margin under the limit because the extracted wires came out
# slower than those estimates
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
puts "eco: before repair"
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose

# drivers whose extracted loads came near the limit take the next drive strength of the same cell
set driver_file [open $::env(OBJECTS_DIR)/eco_drivers.txt]
set drivers [split [string trim [read $driver_file]] "\n"]
close $driver_file
foreach driver $drivers {
  set cell [get_cells $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*x)(\d+)(_ASAP7_.*)$} $master -> stem drive tail]} {
    utl::warn FLW 950 "eco: no drive strength in $master of $driver"
    continue
  }
  set stronger ""
  for {set next [expr {$drive + 1}]} {$next <= 4} {incr next} {
    if {[llength [get_lib_cells -quiet */$stem$next$tail]] > 0} {
      set stronger $stem$next$tail
      break
    }
  }
  if {$stronger eq ""} {
    utl::warn FLW 951 "eco: no stronger cell than $master for $driver"
    continue
  }
  replace_cell $cell $stronger
  puts "eco: $driver $master -> $stronger"
}

# only the cells that repair added or resized may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a changed instance are routed again
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# The nets of each changed cell's neighbours (within 1 um) are routed again too: a resized or moved cell can take a
# neighbour pin's access point, and detailed routing then stops with DRT-1231 on a net it was not given (on the top of
# run top-12, after 45 minutes).
set units [$block getDbUnitsPerMicron]
set bucket [expr {5 * $units}]
set grid [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    dict lappend grid "$bx,[expr {[$box yMin] / $bucket}]" $inst
  }
}
set near 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $units}]
  set x1 [expr {[$box xMax] + $units}]
  set y0 [expr {[$box yMin] - $units}]
  set y1 [expr {[$box yMax] + $units}]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $grid "$bx,$by"]} {
        continue
      }
      foreach other [dict get $grid "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
            dict set changed_nets [$net getName] $net
            incr near
          }
        }
      }
    }
  }
}
puts "eco: $near nets of neighbouring cells routed again too"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed instances added, resized or moved; [dict size $changed_nets] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: written 5_route.odb"

extract_routed
puts "eco: after repair, routed wires extracted"
report_check_types -max_slew -max_capacitance -violators
