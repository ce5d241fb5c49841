#!/bin/sh
# Clock insertion delay and skew at the slow corner: clock_tree.tcl ODB SDC [SPEF] \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] common.tcl]
lassign [check_args clock-tree "clock_tree.tcl ODB SDC \[SPEF\]" 2] odb sdc spef
set insertion_limit 3.0
set skew_limit 0.6

set block [open_database $odb]
read_slow_corner $block
if {[catch {read_sdc [readable $sdc]} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# Parasitics
# The SPEF reader only warns about a node that it cannot place, for example a subnode of a
# net that has the name of an instance, and drops its resistors and capacitors. The figures
# would then come out low, so any warning fails the check.
set unannotated [dict create]
if {$spef ne ""} {
  # The capture runs its body in a scope of its own and keeps an error as text.
  with_output_to_variable spef_log [list read_spef [readable $spef]]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $spef_log]
  if {[llength $warnings]} {
    set places [lsort -unique [regexp -all -inline {pin [^ :]+:} $spef_log]]
    foreach line [lrange $warnings 0 2] {
      puts "  $line"
    }
    fail "[llength $warnings] warnings while reading $spef (nodes not found on [llength $places] nets:\
      [join [lmap place [lrange $places 0 9] {string range $place 4 end-1}]]), so its parasitics are incomplete"
  }
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  foreach line [lrange [split $report \n] 1 end] {
    if {[string trim $line] ne ""} {
      dict set unannotated [string trim $line] 1
    }
  }
} else {
  estimate_parasitics -placement
}
# Pin properties do not build the timing graph themselves.
report_worst_slack -max > /dev/null

source [file join [file dirname [info script]] clock_cells.tcl]

# Sinks of a clock port, with the number of inversions on the way to each
proc clock_sinks {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set sinks {}
  set others [dict create]
  set drivers [list $port]
  set queue [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [kind [$inst getMaster]]
      if {$kind eq "sink"} {
        if {[register_clock $iterm]} {
          lappend sinks [list $iterm $inverted]
        } else {
          dict incr others "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
          lappend drivers "[$inst getName]/[[$output getMTerm] getName]"
        }
      }
    }
  }
  return [list $sinks $others $drivers]
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set failed 0
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}
foreach clock $clocks {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] source pins"
  }
  set port [get_full_name [lindex $sources 0]]
  set origin [arrival [lindex $sources 0] rise]
  lassign [clock_sinks $port] sinks others drivers
  if {[llength $sinks] == 0} {
    fail "clock $name reaches no sink"
  }

  # Every net of the tree must have its parasitics
  set bare {}
  foreach driver $drivers {
    set pin [expr {$driver eq $port ? [get_ports $port] : [sta::find_pin $driver]}]
    if {$pin ne "" && $pin ne "NULL" && [dict exists $unannotated [get_full_name $pin]]} {
      lappend bare $driver
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] nets of clock $name have no parasitics in $spef, for example [lindex $bare 0]"
  }

  # Latency from the port to each sink's clock pin, for the edge that the sink takes
  set latencies {}
  set macro_latencies {}
  foreach entry $sinks {
    lassign $entry iterm inverted
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "timer has no pin $pin_name"
    }
    set edge [expr {$inverted ? "fall" : "rise"}]
    lappend latencies [list [expr {[arrival $pin $edge] - $origin}] $pin_name]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_latencies [lindex $latencies end 0]
    }
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  puts [format "clock-tree: %s from %s, %d sinks (%d macro clock pins), %d nets, %d other loads" \
    $name $port [llength $sinks] [llength $macro_latencies] [llength $drivers] [tcl::mathop::+ 0 {*}[dict values $others]]]
  dict for {load count} $others {
    puts [format "  other load %-28s %5d" $load $count]
  }
  puts [format "  insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $latest $insertion_limit $skew $skew_limit]
  if {[llength $macro_latencies]} {
    puts [format "  macro clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_latencies] \
      [tcl::mathfunc::max {*}$macro_latencies]]
  }
  set count [expr {min(3, [llength $latencies])}]
  foreach entry [lrange $latencies end-[expr {$count - 1}] end] {
    puts [format "  latest    %.3f ns  %s" {*}$entry]
  }
  foreach entry [lrange $latencies 0 [expr {$count - 1}]] {
    puts [format "  earliest  %.3f ns  %s" {*}$entry]
  }
  if {$latest > $insertion_limit} {
    puts "clock-tree: FAIL $name insertion delay [format %.3f $latest] ns at $latest_pin"
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts "clock-tree: FAIL $name skew [format %.3f $skew] ns between $latest_pin and $earliest_pin"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "clock-tree: PASS"
