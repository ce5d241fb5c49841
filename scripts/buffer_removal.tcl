#!/bin/sh
# Buffer-driven nets of a routed database, or a what-if with the buffers of LIST taken out, in the
# flow's environment: buffer_removal.tcl ODB SLOW_SPEF FAST_SPEF OUT [LIST] \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads ${NUM_CORES:-2} -exit "$0"

set here [file dirname [file normalize [info script]]]
source [file join $here checks common.tcl]
set words [check_args buffer-removal "buffer_removal.tcl ODB SLOW_SPEF FAST_SPEF OUT \[LIST\]" 4]
lassign $words odb slow_spef fast_spef out list
foreach name {FLOW_OUT PLATFORM_DIR NUM_CORES SLOW_LIBS FAST_LIBS FUNC_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set, so the script must run in the flow's environment"
  }
}
source [file join $here .. flow scripts open.tcl]
source [file join $here .. flow scripts settings.tcl]
file mkdir [file dirname $out]

read_design [readable $odb]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Pin and wire capacitance of a net in pF, the larger corner
proc net_caps {name} {
  utl::redirectStringBegin
  report_net -digits 5 $name
  set said [utl::redirectStringEnd]
  if {![regexp {Pin capacitance: (?:[-.0-9e]+-)?([.0-9e]+)} $said -> pins]
      || ![regexp {Wire capacitance: (?:[-.0-9e]+-)?([.0-9e]+)} $said -> wire]} {
    fail "no capacitance in report_net of $name"
  }
  return [list $pins $wire]
}

# Driver cell, load count, driver slew, worst load slew and capacitance of a net
proc net_line {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [worst_slew $load])}]
  }
  set driver [lindex $drivers 0]
  if {[llength $driver]} {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    set slew [worst_slew $driver]
  } else {
    set cell port
    set slew 0.0
  }
  return [list [get_full_name $net] $cell [llength $loads] $slew $worst {*}[net_caps [get_full_name $net]]]
}

if {$list eq ""} {
  # Nets that placement, fanout, wire and slew buffers drive, with the net at each buffer's input
  read_spef -corner slow [readable $slow_spef]
  read_spef -corner fast [readable $fast_spef]
  set file [open $out.buffers w]
  foreach inst [get_cells -quiet {place* fanout* wire* load_slew*}] {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    puts $file [list [get_full_name $inst] [get_full_name [get_nets -of_objects $input]] \
      {*}[net_line [get_nets -of_objects $output]]]
  }
  close $file
} else {
  # The listed buffers go, and each joined net keeps the routed parasitics of the nets it joins.
  # When no two listed buffers share a net, each joined net shows one buffer's removal alone.
  exec python3 [file join $here buffer_removal.py] groups [readable $slow_spef] [readable $list] $out.groups
  set in [open $list]
  set names [split [string trim [read $in]] \n]
  close $in
  remove_buffers {*}$names
  if {[llength [get_cells -quiet $names]]} {
    fail "[llength [get_cells -quiet $names]] buffers of $list are still in"
  }
  set in [open $out.groups]
  set file [open $out.survivors w]
  while {[gets $in line] >= 0} {
    set driver [lindex $line 1]
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} { set pin [get_ports -quiet $driver] }
    if {![llength $pin]} { fail "driver $driver of [lindex $line 0] is gone" }
    puts $file "[lindex $line 0] [get_full_name [get_nets -of_objects $pin]]"
  }
  close $in
  close $file
  foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
    exec python3 [file join $here buffer_removal.py] join $spef $out.groups $out.survivors $list $out.$corner.spef
    with_output_to_variable said [list read_spef -corner $corner $out.$corner.spef]
    if {[regexp {WARNING|ERROR} $said]} {
      fail "reading $out.$corner.spef: [lindex [split $said \n] 0]"
    }
  }
  set in [open $out.survivors]
  set file [open $out.removed w]
  while {[gets $in line] >= 0} {
    puts $file [net_line [get_nets [lindex $line 1]]]
  }
  close $in
  close $file
}

set file [open $out.summary w]
puts $file [format "setup %.3f tns %.3f hold_fast %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
close $file
puts "buffer-removal: wrote $out.*"
