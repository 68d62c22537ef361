# Branch pins for hold misses that no cell fits at the endpoint (the 'short' rows of scripts/eco_targets.py): a delay
# cell at the endpoint's D pin slows every path into it, setup-critical ones included, while a cell at an input pin of
# the worst hold path, further back, slows only the paths through that pin. One session for each mode and corner of a
# sign-off run, on the database that the run judged, with the run's own Liberty files and extraction:
#   openroad -exit -no_init flow/colugo_fib/eco_branches.tcl
# with BRANCH_RUN (the run's output folder), BRANCH_ODB, BRANCH_MODE (func or shift), BRANCH_CORNER (FF, TT or SS),
# BRANCH_SDC, BRANCH_ENDPOINTS (a file of endpoint pins, one a line), BRANCH_PINS (a file of the pins to judge, written
# by the func FF session when BRANCH_FIND is 1) and BRANCH_OUT. Writes, for each pin, the worst hold slack of the paths
# through it into its endpoint and the worst setup slack of all paths through it, into any endpoint (ps):
#   branch  ENDPOINT  PIN  HOLD  SETUP
# and 'done' last; a pin with no path through it stops the session.
proc branch_error {message} {
  puts "eco_branches: FAIL $message"
  exit 1
}
foreach name {BRANCH_RUN BRANCH_ODB BRANCH_MODE BRANCH_CORNER BRANCH_SDC BRANCH_ENDPOINTS BRANCH_PINS BRANCH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    branch_error "$name is not set"
  }
}
set run $::env(BRANCH_RUN)
set mode $::env(BRANCH_MODE)
set corner $::env(BRANCH_CORNER)

# the run's Liberty files, as its timing session for this mode and corner read them
set session $run/timing/$mode/$corner/sta.tcl
if {![file exists $session]} {
  branch_error "no timing session $session"
}
set stream [open $session]
set text [read $stream]
close $stream
if {![regexp {set ::so::libs (\[list [^\n]*\])} $text -> libraries]} {
  branch_error "no Liberty list in $session"
}
suppress_message STA 1212
foreach library [subst $libraries] {
  if {![file exists $library]} {
    branch_error "no Liberty file $library"
  }
  read_liberty $library
}
read_db $::env(BRANCH_ODB)
set spef $run/parasitics/$corner.spef
if {![file exists $spef]} {
  branch_error "no extraction $spef"
}
read_spef $spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[catch {read_sdc $::env(BRANCH_SDC)} error]} {
  branch_error "constraints: $error"
}
set_propagated_clock [all_clocks]

proc read_lines {path} {
  if {![file exists $path]} {
    branch_error "no file $path"
  }
  set stream [open $path]
  set lines [lsearch -all -inline -not [split [read $stream] "\n"] ""]
  close $stream
  return $lines
}

proc worst {kind args} {
  set best ""
  foreach path [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < $best} {
      set best $slack
    }
  }
  return $best
}

# the input pins of the worst hold path into each endpoint, from the endpoint back, ports and the endpoint left out
if {[info exists ::env(BRANCH_FIND)] && $::env(BRANCH_FIND) eq "1"} {
  set found [open $::env(BRANCH_PINS) w]
  foreach endpoint [read_lines $::env(BRANCH_ENDPOINTS)] {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
      branch_error "endpoint $endpoint not in the design"
    }
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      branch_error "no hold path into $endpoint"
    }
    set pins {}
    foreach point [get_property [lindex $paths 0] points] {
      set through [get_property $point pin]
      if {[$through is_top_level_port] || [get_property $through direction] ne "input"} {
        continue
      }
      if {[get_full_name $through] eq $endpoint || [get_property $through is_clock]} {
        continue
      }
      set pins [linsert $pins 0 [get_full_name $through]]
    }
    foreach through $pins {
      puts $found "$endpoint\t$through"
    }
  }
  close $found
}

set out [open $::env(BRANCH_OUT) w]
set count 0
foreach line [read_lines $::env(BRANCH_PINS)] {
  lassign [split $line "\t"] endpoint name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    branch_error "pin $name not in the design"
  }
  set hold [worst min -through $pin -to [get_pins $endpoint]]
  set setup [worst max -through $pin]
  if {$hold eq "" || $setup eq ""} {
    branch_error "no path through $name into $endpoint"
  }
  puts $out [format "branch\t%s\t%s\t%.2f\t%.2f" $endpoint $name $hold $setup]
  incr count
}
puts $out "done"
close $out
puts "eco_branches: $mode $corner, $count pins written to $::env(BRANCH_OUT)"
