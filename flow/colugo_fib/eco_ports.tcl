# Port timing of the routed top with its wires extracted, at the slow corner: the port registers' clock branches set to
# the mean arrival, then delay buffers ahead of the lookup input registers that miss hold. Reads and writes
# 5_route.odb. The tree stage and global routing set the branches on estimates; on top-11 the routed branches
# then sat 160 ps before the mean arrival in sign-off. Here each branch whose registers' mean is more than
# ECO_PORTS_TOLERANCE ps off the mean of all registers gets delay buffers ahead of its root (early) or loses delay
# buffers of its root's chain (late), as many as the measured delay of one such buffer gives; the nets that change
# are routed again. Extraction comes only after the database is written, because extract_parasitics drops the
# router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source flow/colugo_fib/clock_groups.tcl
set block [ord::get_db_block]
set tolerance $::env(ECO_PORTS_TOLERANCE)

proc extract_routed {stem} {
  if {[info exists ::env(ECO_PORTS_TRIAL)]} {
    # a trial of the script's choices on an unrouted database, with the placement estimate
    estimate_parasitics -placement
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$stem.spef
  read_spef $::env(OBJECTS_DIR)/$stem.spef
}
extract_routed eco_ports_before
set groups [::clock_groups_report eco_ports "routed, before"]

# delay of one BUFx2 of the branches' delay chains (input to output, midway arrivals), from the design itself
set delays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match port_tree*_delay_*_buf $name] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    lappend delays [expr {[::clock_groups_arrival $name/Y] - [::clock_groups_arrival $name/A]}]
  }
}
if {[llength $delays] == 0} {
  utl::error FLW 971 "eco_ports: no delay buffer on the branches to measure"
}
set step [::clock_groups_mean $delays]
puts [format "eco_ports: one delay buffer %.1f ps (mean of %d)" $step [llength $delays]]

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set changed_nets [dict create]
proc note_net {net} {
  upvar #0 changed_nets changed_nets
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] $net
  }
}

# the chain of delay buffers that drives a root, nearest the root first
proc root_chain {block root_name} {
  set chain {}
  set pin [[$block findInst $root_name] findITerm A]
  while 1 {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match *_delay_*_buf [$inst getName]] && ![string match *_grt_delay_* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set pin [$inst findITerm A]
  }
  return $chain
}

set mean [mean_clock_arrival clk]
set total 0
foreach {root_name group} {port_tree_root_buf west_branch port_tree_far_root_buf far_branch} {
  if {![dict exists $groups $group]} {
    utl::error FLW 972 "eco_ports: no register on $group"
  }
  set offset [expr {$mean - [::clock_groups_mean [dict get $groups $group]]}]
  set count [expr {int(round($offset / $step))}]
  if {abs($offset) <= $tolerance || $count == 0} {
    puts [format "eco_ports: %s %.1f ps before the mean, left as it is" $group $offset]
    continue
  }
  set root [$block findInst $root_name]
  if {$count > 0} {
    for {set k 0} {$k < $count} {incr k} {
      set input [$root findITerm A]
      set upstream [$input getNet]
      note_net $upstream
      $input disconnect
      set net [odb::dbNet_create $block ${root_name}_eco_delay_${k}_y]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block $delay_master ${root_name}_eco_delay_$k]
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $net
      $input connect $net
      lassign [$root getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      note_net $net
    }
    puts [format "eco_ports: %s %.1f ps before the mean, %d delay buffers added ahead of %s" $group $offset $count \
      $root_name]
  } else {
    set chain [root_chain $block $root_name]
    set removed 0
    foreach inst [lrange $chain 0 [expr {-$count - 1}]] {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      note_net $in_net
      incr removed
    }
    puts [format "eco_ports: %s %.1f ps after the mean, %d delay buffers of %s taken out" $group [expr {-$offset}] \
      $removed $root_name]
  }
  incr total $count
}


# Lookup input registers below the hold margin: BUFx2 cells ahead of the register's D pin, as many as the margin
# needs and the setup slack allows, one delay step each. Their hold counts from the mean arrival with the clock
# paths derated apart (5% each way), so a path from the port needs about 100 ps at SS, which hold repair left short
# on up to some hundreds of bits (-37.1 ps at global routing on top-12).
set hold_margin $::env(ECO_PORTS_HOLD_MARGIN)
set setup_margin 10.0
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_step 24.0
set setup_step 30.0
set lookup_inputs [get_ports {req0_* req1_*} -filter "direction == input"]
set endpoints {}
foreach path [find_timing_paths -path_delay min -from $lookup_inputs -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[dict exists $endpoints $name]} {
    continue
  }
  dict set endpoints $name [get_property $path slack]
}
set added 0
set short 0
set worst_left 1e9
dict for {name hold} $endpoints {
  set setup [get_property [get_pins $name] slack_max]
  # The port's window is narrow: hold and setup slack add up to a few tens of ps at these pins (17.5 ps at the worst
  # on top-12's global-route database, placement estimate), so the margins can't both be kept. The count of buffers
  # reaches the hold margin where setup keeps its own, and otherwise evens out the two slacks.
  set needed [expr {int(ceil(($hold_margin - $hold) / $hold_step))}]
  set count 0
  set best [expr {min($hold, $setup)}]
  for {set c 1} {$c <= $needed} {incr c} {
    set hold_after [expr {$hold + $c * $hold_step}]
    set setup_after [expr {$setup - $c * $setup_step}]
    if {$hold_after >= $hold_margin && $setup_after >= $setup_margin} {
      set count $c
      break
    }
    if {min($hold_after, $setup_after) > $best} {
      set best [expr {min($hold_after, $setup_after)}]
      set count $c
    }
  }
  if {$hold + $count * $hold_step < $hold_margin} {
    if {$short < 5} {
      puts [format "eco_ports: %s hold %.1f ps, setup %.1f ps, %d buffers (hold %.1f ps, setup %.1f ps after)" $name \
        $hold $setup $count [expr {$hold + $count * $hold_step}] [expr {$setup - $count * $setup_step}]]
    }
    incr short
    set worst_left [expr {min($worst_left, $hold + $count * $hold_step)}]
  }
  if {$count <= 0} {
    continue
  }
  set sta_pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set index 0
  for {set k 0} {$k < $count} {incr k} {
    set upstream [$iterm getNet]
    note_net $upstream
    $iterm disconnect
    set buffer_name "eco_hold_[$inst getId]_[[$iterm getMTerm] getName]_$k"
    set net [odb::dbNet_create $block ${buffer_name}_y]
    set buffer [odb::dbInst_create $block $hold_master $buffer_name]
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    note_net $net
    incr added
  }
}
puts [format "eco_ports: %d lookup input pins below %.0f ps of hold, %d delay buffers added, %d short of the\
  margin within the setup slack (estimated worst hold left %.1f ps)" [dict size $endpoints] $hold_margin $added $short \
  [expr {$short ? $worst_left : 0.0}]]

if {[dict size $changed_nets] == 0} {
  puts "eco_ports: nothing changed"
  puts "eco_ports: written 5_route.odb"
  exit 0
}

if {[info exists ::env(ECO_PORTS_TRIAL)]} {
  detailed_placement
  estimate_parasitics -placement
  ::clock_groups_report eco_ports "trial, after"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  puts "eco_ports: trial done, nothing written"
  exit 0
}

# only the new buffers may move
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_eco_delay_* $name] && ![string match eco_hold_* $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name net} $changed_nets {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_ports: [dict size $changed_nets] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_ports_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_ports: written 5_route.odb"

extract_routed eco_ports_after
::clock_groups_report eco_ports "routed, after"
