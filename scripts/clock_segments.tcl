#!/bin/sh
# Clock tree delay by segment at the slow corner: clock_segments.tcl ODB SDC [SPEF] \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads ${NUM_CORES:-2} -exit "$0"

set here [file dirname [file normalize [info script]]]
source [file join $here checks common.tcl]
lassign [check_args clock-segments "clock_segments.tcl ODB SDC \[SPEF\]" 2] odb sdc spef
foreach name {FLOW_OUT PLATFORM_DIR NUM_CORES SLOW_LIBS FAST_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set, so the script must run in the flow's environment"
  }
}
source [file join $here .. flow scripts open.tcl]

# Design, corners and constraints as the flow reads them after the tree
read_design [readable $odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints [readable $sdc]
set_propagated_clock [all_clocks]

# Parasitics
# A SPEF is taken as nominal and read for the slow corner with its capacitance scaled, as the
# flow's extraction does. The reader only warns about nodes it cannot place and drops their
# parasitics, so a warning fails the run.
if {$spef ne ""} {
  set scale [dict get $::corner_cap_scale slow]
  set in [open [readable $spef]]
  set out [file tempfile copy clock_segments.spef]
  set found 0
  while {!$found && [gets $in line] >= 0 && ![string match "\*D_NET*" $line]} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $out $line
  }
  if {$found} {
    fcopy $in $out
  }
  close $in
  close $out
  if {!$found} {
    file delete $copy
    fail "$spef has no '*C_UNIT 1 PF' line in its header"
  }
  with_output_to_variable spef_log [list read_spef -corner slow $copy]
  file delete $copy
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $spef_log]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings while reading $spef, first: [lindex $warnings 0]"
  }
  set parasitics "[file tail $spef] x$scale"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# Pin properties do not build the timing graph themselves.
report_worst_slack -max > /dev/null

source [file join $here checks clock_cells.tcl]

# Sinks of a clock port, each with the cells on its way from the port, in order
proc clock_paths {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set paths {}
  set queue [list [list [$bterm getNet] {}]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net cells
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[kind [$inst getMaster]] eq "sink"} {
        if {[register_clock $iterm]} {
          lappend paths [list $iterm $cells]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [concat $cells [list $inst]]]
        }
      }
    }
  }
  return $paths
}

# Band of a point: the seams where two macro rows stand back to back divide the core
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set seams {}
set previous {}
foreach y0 [lsort -integer [dict keys $rows]] {
  if {$previous ne "" && $y0 - $previous < 20 * [$block getDbUnitsPerMicron]} {
    lappend seams $previous
  }
  set previous [dict get $rows $y0]
}
proc band {y} {
  set index 0
  foreach seam $::seams {
    if {$y > $seam} { incr index }
  }
  return [string index ABCDEFGH $index]
}

# Arrival of the clock edge at a pin, from the port
set arrivals [dict create]
proc arrival {pin_name inverted} {
  set key "$pin_name $inverted"
  if {![dict exists $::arrivals $key]} {
    set pin [sta::find_pin $pin_name]
    set value [get_property $pin arrival_max_[expr {$inverted ? "fall" : "rise"}]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no clock arrival at $pin_name"
    }
    dict set ::arrivals $key $value
  }
  return [dict get $::arrivals $key]
}

proc input_pin {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return "[$inst getName]/$name" }
  }
  fail "no clock input on [$inst getName]"
}

proc output_pin {inst} {
  return "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"
}

proc span_text {values} {
  if {![llength $values]} { return [format "%13s" -] }
  return [format "%6.3f-%-6.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc count_text {values} {
  return [format "%2d-%-2d" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Segments of each path
# trunk: port to the input of the first band driver. band: through the band drivers (and the
# repeater of band C). distribution: from the band driver to the clock pin of the first gate on the
# way, or to the input of the last buffer where no gate is. leaf: from there to the sink.
set segments {trunk band distribution leaf}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set origin [arrival $port 0]
  set paths [clock_paths $port]
  if {![llength $paths]} {
    fail "clock $name reaches no sink"
  }
  set groups [dict create]
  set all {}
  foreach entry $paths {
    lassign $entry iterm cells
    set inst [$iterm getInst]
    set sink_name "[$inst getName]/[[$iterm getMTerm] getName]"

    # Boundary cells along the path
    set first_band -1
    set last_band -1
    set first_gate -1
    set index 0
    foreach cell $cells {
      if {[string match clock_band_* [$cell getName]]} {
        if {$first_band < 0} { set first_band $index }
        set last_band $index
      } elseif {[kind [$cell getMaster]] eq "gate" && $first_gate < 0} {
        set first_gate $index
      }
      incr index
    }
    set leaf_cell [expr {$first_gate >= 0 ? $first_gate : [llength $cells] - 1}]
    if {$leaf_cell <= $last_band} { set leaf_cell -1 }

    # Inversions up to each cell's input
    set inverted {}
    set parity 0
    foreach cell $cells {
      lappend inverted $parity
      if {[kind [$cell getMaster]] eq "inverter"} { set parity [expr {!$parity}] }
    }
    set trunk_end [expr {$first_band >= 0 ? [arrival [input_pin [lindex $cells $first_band]] [lindex $inverted $first_band]] : $origin}]
    set band_end [expr {$last_band >= 0 ? [arrival [output_pin [lindex $cells $last_band]] [lindex $inverted $last_band]] : $trunk_end}]
    set leaf_start [expr {$leaf_cell >= 0 ? [arrival [input_pin [lindex $cells $leaf_cell]] [lindex $inverted $leaf_cell]] : $band_end}]
    set sink_time [arrival $sink_name $parity]
    set delays [list [expr {$trunk_end - $origin}] [expr {$band_end - $trunk_end}] \
      [expr {$leaf_start - $band_end}] [expr {$sink_time - $leaf_start}]]
    set band_cells [expr {$first_band >= 0 ? $last_band - $first_band + 1 : 0}]
    set leaf_index [expr {$leaf_cell >= 0 ? $leaf_cell : [llength $cells]}]
    set counts [list [expr {max(0, $first_band)}] $band_cells \
      [expr {$leaf_index - max(0, $last_band + 1)}] [expr {[llength $cells] - $leaf_index}]]
    set slew [get_property [sta::find_pin $sink_name] slew_max]

    # Groups by band and by sink: SRAM clock pins, gated flops and ungated flops
    lassign [$iterm getAvgXY] found x y
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : ($first_gate >= 0 ? "gated" : "flop")}]
    set key [list [band $y] $kind]
    dict lappend groups $key [list [expr {$sink_time - $origin}] $delays $counts $slew $sink_name]
    lappend all [list [expr {$sink_time - $origin}] $sink_name]
  }

  set all [lsort -real -index 0 $all]
  set skew [expr {[lindex $all end 0] - [lindex $all 0 0]}]
  puts [format "clock-segments: %s from %s, %d sinks, slow corner, %s" $name $port [llength $all] $parasitics]
  puts [format "  insertion %.3f ns, skew %.3f ns, latest %s, earliest %s" [lindex $all end 0] $skew \
    [lindex $all end 1] [lindex $all 0 1]]
  puts [format "  %-4s %-5s %5s  %-13s  %-13s  %-13s  %-13s  %-13s  %-6s  %-5s" band kind count \
    {*}$segments insertion skew slew]
  foreach key [lsort [dict keys $groups]] {
    set rows [dict get $groups $key]
    set times [lmap row $rows {lindex $row 0}]
    set columns {}
    for {set i 0} {$i < 4} {incr i} {
      lappend columns [span_text [lmap row $rows {lindex $row 1 $i}]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set slews [lmap row $rows {lindex $row 3}]
    puts [format "  %-4s %-5s %5d  %s  %s  %s  %s  %s  %6.3f  %5.3f" {*}$key [llength $rows] {*}$columns \
      [span_text $times] $spread [tcl::mathfunc::max {*}$slews]]
    set cells {}
    for {set i 0} {$i < 4} {incr i} {
      lappend cells [format "%-13s" [count_text [lmap row $rows {lindex $row 2 $i}]]]
    }
    puts [format "  %-4s %-5s %5s  %s  %s  %s  %s" "" cells "" {*}$cells]
  }
}
puts "clock-segments: done"
