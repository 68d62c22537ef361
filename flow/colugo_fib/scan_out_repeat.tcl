# Second repair round only (make top-eco2-place): a planned repeater chain on each scan output net whose buffer stands
# far from its port, after flow/colugo_fib/eco.tcl.
#
# Why: the scan stitch (flow/colugo_fib/scan_stitch.tcl) put each scan_out buffer beside its chain's last flop in the
# spine. For chains 0 to 4 that is at x 18 to 74 um, y 130 um, 400 to 450 um (Manhattan) from the ports on the bottom
# edge (x 341 to 347 um, below the partition u_bank5), and the port nets broke the slew limit at sign-off (scan_out[0]
# 1.025 ns at SS against 320 ps, run signoff-top-8). repair_design inserts nothing on a net whose only load is a port.
# Moving the buffers beside the ports (run top-20) put them in the channel at x 450 um, and the inner nets then went
# round the lower partitions unbuffered (859 ps, and setup -240.6 ps on the scan outputs' functional budget).
#
# The chain here follows the path that the router took on top-19 (its scan_out[0] wire: M4 along the spine, M5 down
# the channel between u_bank4 and u_bank5, M6 in the strip below the partition to the port; scan_out[12]: M7 up the
# channel between u_bank5 and u_bank6, M4 in the strip): along the driver's row in the spine to the nearest channel
# between the lower partitions on the way to the port, cut into pieces of at most ECO_SCAN_OUT_SPACING um, then one
# repeater at the channel's top in the spine's bottom row and one in the channel's bottom row, from which the strip
# below the partitions reaches the port (about 115 um). Nets whose buffer stands within ECO_SCAN_OUT_DISTANCE um of the
# port keep it. A first form of this script put the last repeater in the spine right above the port, for a drop on M7
# over the partition, but the global router took that net round through a channel too (62.6 fF, 722 ps at the port,
# scan_out[0] -173.5 ps on global-route estimates, the first placement of run top-21).
#
# Then, in a second part (see there), long nets that read over the slew limit on the global routes' estimates get
# repeaters too.
#
# Reads 5_4_eco_placed.odb (flow/colugo_fib/eco.tcl's result, which holds the global routes), writes it again with the
# new cells legalized and their nets routed again in the incremental global route. Then it reads the new global routes'
# estimates and reports, for every scan output, its slack and the slew on its path, so that the round is judged on
# global routes before detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {round($::env(ECO_SCAN_OUT_DISTANCE) * $units)}]
set spacing [expr {round($::env(ECO_SCAN_OUT_SPACING) * $units)}]
set repeater_cell $::env(ECO_SCAN_OUT_CELL)

proc repeat_error {message} {
  utl::error FLW 993 "scan_out_repeat: $message"
}

if {![grt::have_routes]} {
  repeat_error "5_4_eco_placed.odb holds no global routes"
}
if {[llength [get_lib_cells -quiet */$repeater_cell]] == 0} {
  repeat_error "no library cell $repeater_cell"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the spine: the rows between the two partition rows, from the partitions' outlines
set core [$block getCoreArea]
set lower_top [$core yMin]
set upper_bottom [$core yMax]
set mid [expr {([$core yMin] + [$core yMax]) / 2}]
set partitions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr partitions
  set box [$inst getBBox]
  if {[$box yMax] <= $mid} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } elseif {[$box yMin] >= $mid} {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
if {$partitions == 0 || $lower_top >= $upper_bottom} {
  repeat_error "no spine between two partition rows"
}
# the spine's bottom row, one row clear of the partitions' outline, and the core's bottom row
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set drop_y [expr {$lower_top + $row_height}]
set bottom_y [expr {[$core yMin] + $row_height}]
# the channels between the lower partitions, by their centre's x
set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= $mid} {
    lappend lower [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set lower [lsort -integer -index 0 $lower]
set channels {}
for {set i 1} {$i < [llength $lower]} {incr i} {
  set left [lindex $lower [expr {$i - 1}] 1]
  set right [lindex $lower $i 0]
  if {$right > $left} {
    lappend channels [expr {($left + $right) / 2}]
  }
}
if {[llength $channels] == 0} {
  repeat_error "no channel between the lower partitions"
}
puts "scan_out_repeat: channels at x [join [lmap c $channels {format %.2f [expr {double($c) / $units}]}] {, }] um"
puts [format "scan_out_repeat: spine from y %.2f to %.2f um" [expr {double($lower_top) / $units}] \
  [expr {double($upper_bottom) / $units}]]

global_route -start_incremental

set ports 0
set repeated {}
set count 0
set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_outs [list $index $bterm]
  }
}
foreach item [lsort -integer -index 0 $scan_outs] {
  set bterm [lindex $item 1]
  incr ports
  set port_name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    repeat_error "$port_name has no net"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    repeat_error "$port_name: its net [$net getName] should have one cell pin, its driver"
  }
  set inst [[lindex $drivers 0] getInst]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$py > $lower_top} {
    repeat_error "$port_name is not on the bottom edge below the lower partitions"
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($px - $x) + abs($py - $y)}]
  if {$distance <= $limit} {
    continue
  }
  # the points: along the driver's row to the channel's x, cut every $spacing; the channel's top in the spine's bottom
  # row; the channel's bottom row; from there the strip below the partitions takes the net to the port
  set channel ""
  foreach candidate $channels {
    set cost [expr {abs($candidate - $x) + abs($px - $candidate)}]
    if {$channel eq "" || $cost < $best} {
      set channel $candidate
      set best $cost
    }
  }
  set run [expr {$channel - $x}]
  set pieces [expr {max(1, int(ceil(abs(double($run)) / $spacing)))}]
  set points {}
  for {set i 1} {$i < $pieces} {incr i} {
    lappend points [list [expr {$x + $run * $i / $pieces}] $y]
  }
  lappend points [list $channel $drop_y] [list $channel $bottom_y]
  set names {}
  foreach point $points {
    lassign $point bx by
    set location [list [expr {double($bx) / $units}] [expr {double($by) / $units}]]
    # the port's net is driven by the last cell inserted (first the scan_out buffer); every name here is plain
    set driver_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $driver_pin] != 1} {
      repeat_error "no driver pin on the net of $port_name"
    }
    set port_net [get_nets -of_objects $driver_pin]
    insert_buffer -buffer_cell $repeater_cell -net $port_net -location $location \
      -buffer_name scan_out_repeater_$count -net_name scan_out_repeater_net_$count
    lappend names scan_out_repeater_$count
    incr count
  }
  lappend repeated [list $port_name [$inst getName] [expr {double($distance) / $units}] $names]
}
if {$ports == 0} {
  repeat_error "the design has no scan_out port"
}
foreach item $repeated {
  lassign $item port driver distance names
  puts [format "scan_out_repeat: %s, driver %s %.1f um away, %d repeaters: %s" $port $driver $distance \
    [llength $names] [join $names " "]]
}
puts "scan_out_repeat: $count repeaters on [llength $repeated] of $ports scan output nets"

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set largest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name]} {
    repeat_error "$name, which this script does not touch, changed"
  }
  incr changed
  lassign [$inst getLocation] x y
  puts [format "scan_out_repeat: %s at x %.2f y %.2f um" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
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
puts "scan_out_repeat: $changed instances added; [dict size $changed_nets] nets routed again"
global_route -end_incremental

# ---- 2. long nets over the slew limit on the global routes' estimates
# On top-19 the worst slew after the scan outputs came from nets of AXI outputs that repair had buffered at the
# bottom of two channels and joined along the strip below a partition, where no cell can stand (wire55258/A 542 ps,
# wire55102/A 530 ps at sign-off; the global routes' estimates read the same), and from long nets in the spine
# (place28345/A 383 ps). A net of at most three loads, one of which reads over ECO_REPEAT_SLEW ps on those estimates,
# gets repeaters for that load: when it is a two-pin net whose ends stand at the bottom of two different channels,
# its driver moves to the top of its channel and the net runs along the spine's bottom row to the top of the load's
# channel; when both ends stand in the spine, the repeaters go on the straight line between the driver and that load;
# in both cases at most ECO_SCAN_OUT_SPACING um apart, and at least one. Partition pins are left out: on the
# estimates 99 of them read over the limit, where sign-off read 7 on top-19.
estimate_parasitics -global_routing
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set threshold $::env(ECO_REPEAT_SLEW)
set long_nets {}
foreach line [split $slew_text "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name limit slew]} {
    continue
  }
  lappend long_nets [list $pin_name $slew]
}
# the report lists pins over the limit only, so the threshold is the limit itself unless it is lower and the report
# is read again with the limit lowered to it
if {$threshold < 320} {
  set_max_transition $threshold [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set long_nets {}
  foreach line [split $slew_text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name limit slew]} {
      lappend long_nets [list $pin_name $slew]
    }
  }
}
set zone [expr {$bottom_y + round(10 * $units)}]
proc channel_of {x channels units} {
  foreach channel $channels {
    if {abs($x - $channel) <= round(10 * $units)} {
      return $channel
    }
  }
  return ""
}
set plans {}
foreach item $long_nets {
  lassign $item pin_name slew
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    continue
  }
  set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$load_inst getMaster] isBlock] || [string match scan_out_repeater_* [$load_inst getName]]} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[llength [$net getBTerms]] != 0 || [llength [$net getITerms]] > 4 || [$net getSigType] ne "SIGNAL"} {
    puts [format "scan_out_repeat: %s %.1f ps left, its net has a port or more than three loads" $pin_name $slew]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  lassign [$load_inst getLocation] lx ly
  set span [expr {abs($lx - $dx) + abs($ly - $dy)}]
  if {$span <= $spacing / 2} {
    puts [format "scan_out_repeat: %s %.1f ps left, %.1f um from its driver" $pin_name $slew [expr {double($span) / $units}]]
    continue
  }
  set from [channel_of $dx $channels $units]
  set to [channel_of $lx $channels $units]
  if {$dy < $zone && $ly < $zone && $from ne "" && $to ne "" && $from != $to && [llength [$net getITerms]] == 2} {
    set run [expr {$to - $from}]
    set pieces [expr {max(1, int(ceil(abs(double($run)) / $spacing)))}]
    set points {}
    for {set i 1} {$i < $pieces} {incr i} {
      lappend points [list [expr {$from + $run * $i / $pieces}] $drop_y]
    }
    lappend points [list $to $drop_y]
    lappend plans [list $pin_name $slew strip $driver [list $from $drop_y] $points]
  } elseif {min($dy, $ly) >= $lower_top && max($dy, $ly) < $upper_bottom} {
    set pieces [expr {max(2, int(ceil(double($span) / $spacing)))}]
    set points {}
    for {set i 1} {$i < $pieces} {incr i} {
      lappend points [list [expr {$dx + ($lx - $dx) * $i / $pieces}] [expr {$dy + ($ly - $dy) * $i / $pieces}]]
    }
    lappend plans [list $pin_name $slew line $driver {} $points]
  } else {
    puts [format "scan_out_repeat: %s %.1f ps left, its net neither in the spine nor from channel to channel" $pin_name $slew]
  }
}

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set long_count 0
set moved_drivers 0
foreach plan $plans {
  lassign $plan pin_name slew kind driver move points
  if {$move ne ""} {
    $driver setLocation {*}$move
    $driver setPlacementStatus PLACED
    incr moved_drivers
  }
  set names {}
  foreach point $points {
    lassign $point bx by
    set location [list [expr {double($bx) / $units}] [expr {double($by) / $units}]]
    # the repeater drives the named load alone, so that a net's other loads keep their wire
    set load_pin [get_pins $pin_name]
    insert_buffer -buffer_cell $repeater_cell -net [get_nets -of_objects $load_pin] -load_pins $load_pin \
      -location $location -buffer_name long_net_repeater_$long_count -net_name long_net_repeater_net_$long_count
    lappend names long_net_repeater_$long_count
    incr long_count
  }
  puts [format "scan_out_repeat: %s %.1f ps, %s, driver %s%s, %d repeaters" $pin_name $slew $kind [$driver getName] \
    [expr {$move ne "" ? " moved to its channel's top" : ""}] [llength $names]]
}
puts "scan_out_repeat: $long_count repeaters on [llength $plans] long nets, $moved_drivers drivers moved"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
puts "scan_out_repeat: $changed instances added or moved for long nets; [dict size $changed_nets] nets routed again"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
puts "scan_out_repeat: written 5_4_eco_placed.odb"

# the round on the global routes' estimates, at the slow corner, for the judgement before detailed routing
estimate_parasitics -global_routing
puts "scan_out_repeat: global-route estimates, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 16 -endpoint_path_count 1 -format end \
  -digits 1
report_checks -path_delay max -to [get_ports {scan_out[0]}] -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
