#!/bin/sh
# Transition on clock paths against the SDC's clock-path limit, every mode and corner:
# clock_slew.tcl ODB PARASITICS MODE=SDC[,SDC...] ... \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads 2 -exit "$0"

# The timer passes set_max_transition -clock_path by without a check, with the clock ideal or
# propagated, so sign-off's slew items hold clock pins to the design's data limit only. This check
# holds every pin on a clock path, the clock port's net included, to the SDC's clock-path limit.
# PARASITICS is sign-off's parasitics folder, one CORNER.spef for each corner below.
# Each mode and corner is timed in a session of its own; CHECK_CORNER and CHECK_MODE name them.

source [file join [file dirname [info script]] common.tcl]
set words [check_args clock-slew "clock_slew.tcl ODB PARASITICS MODE=SDC\[,SDC...\] ..." 3]
lassign $words odb parasitics
set modes [lrange $words 2 end]

# Corners: Liberty of the standard cells and of the SRAMs
set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}

# Clock-path limit of an SDC list; every SDC that sets one must agree
proc clock_limit {sdcs} {
  set limits {}
  foreach sdc $sdcs {
    set file [open [readable $sdc]]
    set text [read $file]
    close $file
    foreach {line value} [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+-clock_path\s} $text] {
      lappend limits $value
    }
  }
  if {![llength $limits]} {
    fail "[join $sdcs {, }] set no clock-path transition limit"
  }
  if {[llength [lsort -unique -real $limits]] != 1} {
    fail "[join $sdcs {, }] set different clock-path limits: $limits"
  }
  return [lindex $limits 0]
}

# Pins on the paths of a clock port: the port, each net's driver and every load, through
# buffers, inverters and clock gates down to the register and macro clock pins.
proc clock_path_pins {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set pins [list $port]
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend pins $name
        continue
      }
      if {![$iterm isInputSignal]} continue
      lappend pins $name
      if {[kind [$inst getMaster]] eq "sink"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Session of one mode and corner
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set sdcs [split $::env(CHECK_SDC) ,]
  set block [open_database $odb]
  lassign [dict get $corners $corner] cell_corner macro_corner
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_liberty [readable $platform/lib/sg13g2_stdcell_$cell_corner.lib]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
  }
  foreach macro [lsort -unique $macros] {
    read_liberty [readable $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib]
  }
  set limit [clock_limit $sdcs]
  foreach sdc $sdcs {
    if {[catch {read_sdc $sdc} message]} {
      fail "cannot read $sdc: $message"
    }
  }
  set_propagated_clock [all_clocks]

  # Sign-off writes a flat layout's SPEF with | as its divider, so that a slash stays in a name.
  set spef [readable $parasitics/$corner.spef]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne ""} { sta::set_path_divider $divider }
  with_output_to_variable spef_log [list read_spef $spef]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $spef_log]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings while reading $spef, for example [lindex $warnings 0]"
  }
  sta::set_path_divider /
  report_worst_slack -max > /dev/null

  source [file join [file dirname [info script]] clock_cells.tcl]
  set clocks [all_clocks]
  if {![llength $clocks]} {
    fail "[join $sdcs {, }] define no clock"
  }
  set results {}
  foreach clock $clocks {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      fail "clock [get_name $clock] has [llength $sources] source pins"
    }
    set port [get_full_name [lindex $sources 0]]
    set checked 0
    set over {}
    set worst {0 none}
    foreach name [clock_path_pins $port] {
      set pin [expr {$name eq $port ? [get_ports $port] : [get_pins -quiet $name]}]
      if {$pin eq ""} {
        set pin [sta::find_pin $name]
      }
      if {$pin eq "" || $pin eq "NULL"} {
        fail "timer has no pin $name"
      }
      # slew_max alone gave a port's falling edge (r21: ring_clk 0.417 ns, rising 0.506 ns).
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "no slew at $name"
      }
      set slew [expr {max($rise, $fall)}]
      incr checked
      if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
      if {$slew > $limit} { lappend over [list $slew $name] }
    }
    lappend results [get_name $clock] $checked $worst [lsort -real -decreasing -index 0 $over]
  }
  puts "result [list $limit $results]"
  exit 0
}

# Driver: one session for each mode and corner
set failed 0
foreach mode $modes {
  if {![regexp {^([^=]+)=(.+)$} $mode -> mode_name sdc_list]} {
    fail "mode $mode is not NAME=SDC\[,SDC...\]"
  }
  foreach sdc [split $sdc_list ,] { readable $sdc }
  foreach corner [dict keys $corners] {
    set log [file tempfile log_path]
    close $log
    catch {exec env CHECK_ARGS=$::env(CHECK_ARGS) CHECK_CORNER=$corner CHECK_SDC=$sdc_list \
      openroad -no_init -no_splash -threads 2 -exit [info script] > $log_path 2>@1}
    set file [open $log_path]
    set said [read $file]
    close $file
    file delete $log_path
    if {[regexp -line {^clock-slew: FAIL (.*)$} $said -> message]} {
      fail "$mode_name $corner: $message"
    }
    if {![regexp -line {^result (.*)$} $said -> result]} {
      fail "$mode_name $corner: the session ended without a result: [string range [string trim $said] end-300 end]"
    }
    lassign $result limit clocks
    foreach {clock checked worst over} $clocks {
      puts [format "clock-slew: %-6s %-16s %-9s %5d pins, worst %.4f ns at %s (limit %.2f), %d over" \
        $mode_name $corner $clock $checked {*}$worst $limit [llength $over]]
      foreach entry [lrange $over 0 19] {
        puts [format "  over  %.4f ns  %s" {*}$entry]
      }
      if {[llength $over] > 20} {
        puts "  and [expr {[llength $over] - 20}] more"
      }
      if {[llength $over]} {
        puts [format "clock-slew: FAIL %s %s %s: %d pins over %.2f ns, worst %s %.4f ns" $mode_name $corner $clock \
          [llength $over] $limit [lindex $over 0 1] [lindex $over 0 0]]
        set failed 1
      }
    }
  }
}
if {$failed} {
  exit 1
}
puts "clock-slew: PASS"
