# Second repair round only (make top-eco2-place): each scan output buffer that stands far from its port moves beside
# it, and slew repair then buffers the long net that now runs from the chain's last flop to that buffer.
#
# Why: the scan stitch (flow/colugo_fib/scan_stitch.tcl) put each scan_out buffer beside its chain's last flop. For
# chains 0 to 4 that is 400 to 450 um (Manhattan) from the port on the bottom edge, and the port nets broke the slew
# limit at sign-off (scan_out[0] 1.025 ns at SS against 320 ps, run signoff-top-7). repair_design leaves a net whose
# only load is a port as it is: on top-19's final database, with every other net held, it found the five slew
# violations of scan_out[0] to [4] and inserted nothing. With the buffers moved beside their ports, the same repair
# inserted 19 buffers in the five nets from the chains' last flops and left no scan_out[0] to [4] over the limit
# (placement estimates, a scratch session on top-19's final database).
#
# Reads 5_4_eco_placed.odb (flow/colugo_fib/eco.tcl's result, which holds the global routes), writes it again with the
# moved and new cells legalized and their nets routed again in the incremental global route. Buffers within
# ECO_SCAN_OUT_DISTANCE um of their port stay.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {round($::env(ECO_SCAN_OUT_DISTANCE) * $units)}]
set slew_margin $::env(ECO_SLEW_MARGIN)

proc move_error {message} {
  utl::error FLW 992 "scan_out_move: $message"
}

if {![grt::have_routes]} {
  move_error "5_4_eco_placed.odb holds no global routes"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

set core [$block getCoreArea]
set free_nets [dict create]
set moved {}
set ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    continue
  }
  incr ports
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    move_error "[$bterm getName] has no net"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    move_error "[$bterm getName]: its net [$net getName] should have one cell pin, its driver"
  }
  set inst [[lindex $drivers 0] getInst]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($px - $x) + abs($py - $y)}]
  if {$distance <= $limit} {
    continue
  }
  # beside the port, inside the core; the legalizer puts it on the nearest free site
  set master [$inst getMaster]
  set nx [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set ny [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $nx $ny
  $inst setPlacementStatus PLACED
  lappend moved [list [$inst getName] [$bterm getName] [expr {double($distance) / $units}]]
  foreach iterm [$inst getITerms] {
    set inst_net [$iterm getNet]
    if {$inst_net ne "NULL" && ![$inst_net isSpecial]} {
      dict set free_nets [$inst_net getName] 1
    }
  }
}
if {$ports == 0} {
  move_error "the design has no scan_out port"
}
foreach item $moved {
  lassign $item inst_name port distance
  puts [format "scan_out_move: %s moved beside %s, %.1f um away before" $inst_name $port $distance]
}
puts "scan_out_move: [llength $moved] of $ports scan output buffers moved"

# slew repair of the moved buffers' nets alone, on placement estimates as in flow/colugo_fib/eco.tcl
if {[llength $moved] > 0} {
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $free_nets [get_full_name $net]]} {
      lappend held $net
    }
  }
  set_dont_touch $held
  estimate_parasitics -placement
  puts "scan_out_move: before repair (placement estimates)"
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  unset_dont_touch $held
  puts "scan_out_move: after repair (placement estimates)"
  report_check_types -max_slew -max_capacitance -violators
}

# legalize the moved, resized and new cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "scan_out_move: $changed instances added, resized or moved; [dict size $changed_nets] nets routed again"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
puts "scan_out_move: written 5_4_eco_placed.odb"
