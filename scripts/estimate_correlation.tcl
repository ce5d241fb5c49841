#!/bin/sh
# Slack and parasitics of one stage database for estimate_correlation.py, in the flow's environment:
# estimate_correlation.tcl ODB OUT estimate|RC_FILE|SLOW_SPEF,FAST_SPEF [PATHS...] \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads ${NUM_CORES:-2} -exit "$0"

set here [file dirname [file normalize [info script]]]
source [file join $here checks common.tcl]
set words [check_args estimate-correlation \
  "estimate_correlation.tcl ODB OUT estimate|RC_FILE|SLOW_SPEF,FAST_SPEF \[PATHS...\]" 3]
set paths_in [lassign $words odb out parasitics]
foreach name {FLOW_OUT PLATFORM_DIR NUM_CORES SLOW_LIBS FAST_LIBS FUNC_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set, so the script must run in the flow's environment"
  }
}
source [file join $here .. flow scripts open.tcl]
source [file join $here .. flow scripts settings.tcl]
file mkdir [file dirname $out]

# Design and constraints as the routing stage reads them
read_design [readable $odb]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]

# Parasitics
# An RC file is sourced after the flow's corners are set, so it overrides them layer by layer.
# set_layer_rc takes resistance and capacitance together: a value left out is taken as zero, and
# the estimate then falls back to the database layer, which carries the platform's uncorrected
# values.
if {[string match *,* $parasitics]} {
  lassign [split $parasitics ,] slow_spef fast_spef
  read_spef -corner slow [readable $slow_spef]
  read_spef -corner fast [readable $fast_spef]
  set lengths -detailed_route
} else {
  if {$parasitics ne "estimate"} {
    source [readable $parasitics]
  }
  if {![grt::have_routes]} {
    fail "$odb holds no global routes"
  }
  with_output_to_variable said [list estimate_parasitics -global_routing -spef_file $out.spef]
  if {![file isfile ${out}_slow.spef]} {
    fail "the estimate wrote no ${out}_slow.spef: $said"
  }
  set missing [regexp -all {EST-0026} $said]
  if {$missing} {
    fail "$missing pins without a route to them in the estimate"
  }
  set lengths -global_route
}

# Totals
set ns 1e9
set file [open $out.summary w]
puts $file [format "setup %.3f tns %.3f hold_slow %.3f hold_fast %.3f" \
  [expr {[sta::worst_slack_cmd max] * $ns}] [expr {[sta::total_negative_slack_cmd max] * $ns}] \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * $ns}] \
  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * $ns}]]
close $file

# One path as PATH and POINT lines
proc path_lines {file index end} {
  puts $file [list PATH $index [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
  foreach point [get_property $end points] {
    puts $file [list POINT $index [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
}

# Worst 20 endpoints, one path each
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1]
set ends [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $ends] 0 19]
set file [open $out.paths w]
set index 0
foreach end $ends {
  path_lines $file $index $end
  incr index
}
close $file

# Worst 3000 endpoints of each group
set file [open $out.endpoints w]
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1] {
  puts $file "[get_full_name [get_property $end endpoint]] [get_property $end slack]"
}
close $file

# Paths of another run through the same pins, after the endpoint's own worst slack
# A search frees the path ends of the one before it, so each result is written at once.
set file [open $out.forced w]
foreach paths_file $paths_in {
  set in [open [readable $paths_file]]
  set pins [dict create]
  set ends [dict create]
  while {[gets $in line] >= 0} {
    lassign $line kind index
    switch -- $kind {
      PATH { dict set ends $index [lindex $line 4] }
      POINT { dict lappend pins $index [lindex $line 2] }
    }
  }
  close $in
  puts $file [list SOURCE [file tail $paths_file]]
  dict for {index end} $ends {
    set worst [find_timing_paths -path_delay max -corner slow -to [get_pins $end]]
    puts $file [list ENDSLACK $index [get_property [lindex $worst 0] slack]]
    set through {}
    foreach pin [lrange [dict get $pins $index] 0 end-1] {
      lappend through -through [get_pins $pin]
    }
    set found [find_timing_paths -path_delay max -corner slow {*}$through -to [get_pins $end]]
    if {[llength $found]} {
      path_lines $file $index [lindex $found 0]
    }
  }
}
close $file

# Clock arrival at the start and end flops of every path written above
set file [open $out.clocks w]
foreach name [list $out.paths $out.forced] {
  set in [open $name]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] ne "PATH"} continue
    foreach pin_name [lrange $line 3 4] {
      set inst [get_cells -quiet -of_objects [get_pins -quiet $pin_name]]
      if {![llength $inst]} continue
      set clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
      if {[llength $clock_pin]} {
        puts $file [list [get_full_name $inst] [get_property $clock_pin arrival_max_rise]]
      }
    }
  }
  close $in
}
close $file

# Wire length of every net, by layer
report_wire_length -net [get_nets *] $lengths -verbose -file $out.lengths.csv
puts "estimate-correlation: wrote $out.*"
