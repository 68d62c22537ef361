# The top's copy of flow/eco_find.tcl, which differs only in taking a port among the loads (the top's scan_out ports
# are loads; the partition's script stops on them). It stays a copy until the partition is next rebuilt, since a change
# to the partition's script starts the partition's repair stage, and with it its views, again.
# Loads whose extracted slew comes within ECO_SLEW_MARGIN percent of the limit, at the one corner of this session.
# Writes the drivers of their nets to eco_drivers.txt, which eco_repair.tcl upsizes. The search is a session of its
# own because extract_parasitics drops the router's patches from the database it reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# timing reads the extracted wires only from a parasitics file
write_spef $::env(OBJECTS_DIR)/eco_find.spef
read_spef $::env(OBJECTS_DIR)/eco_find.spef

# the kit's limit is 320 ps on every data pin
set margin_limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $margin_limit [current_design]
with_output_to_variable report {
  report_check_types -max_slew -violators
}

set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
    continue
  }
  set load [get_pins -quiet $pin_name]
  if {[llength $load] > 0} {
    set net [get_nets -of_objects $load]
  } else {
    set net [get_nets [[[[ord::get_db_block] findBTerm $pin_name] getNet] getName]]
  }
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set driver [get_full_name [get_cells -of_objects $pin]]
    if {$driver ni $drivers} {
      lappend drivers $driver
    }
  }
  puts "eco_find: $pin_name $slew ps on [get_full_name $net]"
}
set out [open $::env(OBJECTS_DIR)/eco_drivers.txt w]
puts $out [join $drivers "\n"]
close $out
puts "eco_find: [llength $drivers] drivers over [format %.0f $margin_limit] ps"
