# Detailed routing of the repair round (flow/colugo_fib/eco.tcl), in a session of its own: reads
# 5_4_eco_placed.odb (the repaired placement with the incremental global route's guides), writes 5_route.odb.
#
# ECO_ROUTE = full (the default): every signal net loses its wires and detailed routing starts from the guides, as
#   the route stage does (same arguments, same antenna repair). top-18 showed why: routing only the changed cells'
#   nets in a die routed in full read 4,450 violations after the first pass and 867 after the second (about 44
#   minutes each, as long as a full route's passes), then stopped with DRT-1231 on a pin of a register that had not
#   changed; its retry read 1,684 after the second pass and 1,663 two fifths into the third. The full route of the
#   same die (top-17) ended at 0 violations and 0 antenna violations in 2 h 45 min.
# ECO_ROUTE = changed: only the changed cells' nets are routed (their wires were taken off in flow/colugo_fib/eco.tcl).
#   Should detailed routing stop with DRT-1231 (a pin without an access point), the net of that pin and the nets of
#   the cells within 2 um lose their wires too and detailed routing runs again, at most three times.
# Extraction for the report comes only after the database is written, because extract_parasitics drops the
# router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc eco_error {message} {
  utl::error FLW 991 "eco_route: $message"
}

if {![grt::have_routes]} {
  eco_error "5_4_eco_placed.odb holds no global routes"
}
set mode [expr {[env_var_exists_and_non_empty ECO_ROUTE] ? $::env(ECO_ROUTE) : "full"}]
if {$mode ni {full changed}} {
  eco_error "ECO_ROUTE must be full or changed, not $mode"
}
if {$mode eq "full"} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco_route: full, $count more nets lose their wires"
} else {
  source flow/colugo_fib/eco_near.tcl
  puts "eco_route: changed cells' nets only"
}

# the route stage's arguments (the flow's detail_route.tcl with this design's settings)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
set log_path $::env(LOG_DIR)/5_4_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$mode eq "full" || $attempt > 3 || ![string match *DRT-1231* $message]} {
    eco_error "detailed routing stopped: $message"
  }
  # the log names the pin, as in "Pin INST/PIN does not have access point"
  set in [open $log_path]
  set text [read $in]
  close $in
  set pins [regexp -all -inline -line {DRT-1231\][^/\n]*\s(\S+/\S+)} $text]
  if {[llength $pins] == 0} {
    eco_error "detailed routing stopped with DRT-1231, and the log names no pin"
  }
  set pin_name [lindex $pins end]
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    eco_error "DRT-1231 on $pin_name, whose instance is not in the design"
  }
  set count 0
  foreach net [concat [lmap iterm [$inst getITerms] {$iterm getNet}] [neighbour_nets $inst [expr {2 * $units}]]] {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco_route: detailed routing stopped with DRT-1231 on $pin_name; $count more nets lose their wires, attempt [expr {$attempt + 1}]"
}

# antenna repair as in the route stage
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iterations
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  eco_error "the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_route: written 5_route.odb"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_after.spef
read_spef $::env(OBJECTS_DIR)/eco_after.spef
puts "eco_route: after repair, extracted wires, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
