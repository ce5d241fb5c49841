# Database, corners and constraints for every stage after synthesis

set flow_out $::env(FLOW_OUT)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

proc read_design {odb} {
  read_db $odb
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set_corner_rc
}

# Parasitics by corner
# Sign-off extracts with the kit's nominal rules and then scales capacitance by 1.12 at the slow
# corner (maximum RC) and by 0.88 at the fast one (minimum RC), resistance as extracted. The
# placement and global-route estimates and the flow's own extraction follow the same corners.
set ::corner_cap_scale {slow 1.12 fast 0.88}

proc set_corner_rc {} {
  set file [open $::platform_dir/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command options]} continue
    foreach {corner scale} $::corner_cap_scale {
      if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $options -> before cap after]} {
        $command {*}"$before[expr {$cap * $scale}]$after" -corner $corner
      } else {
        $command {*}$options -corner $corner
      }
    }
  }
}

# Extraction as sign-off does it, written as the nominal SPEF and one copy per corner whose unit
# of capacitance carries the corner's scale. Each copy is read for its corner.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach {corner scale} $::corner_cap_scale {
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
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
      utl::error FLW 3 "$spef has no '*C_UNIT 1 PF' line in its header"
    }
    read_spef -corner $corner $copy
  }
}

# A constraint that names nothing only warns in OpenSTA, so we stop on it here.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set said [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $said]
  if {[llength $unmatched]} {
    utl::error FLW 1 "$sdc: [llength $unmatched] warnings on reading, first: [lindex $unmatched 0]"
  }
}

# The flow leaves scan_en free, so that the shift enable is buffered and shift paths are
# repaired too. Sign-off holds it by case analysis in each mode.
# The enable itself only has to settle within a shift period of 50 ns. Timed against one core
# period, its tree to every flop over the die set the worst slack and held repair on it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_max_delay 50.0 -from [get_ports scan_en]
}

# Unconstrained endpoints, unclocked registers and loops end the run.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set said [utl::teeStringEnd]
  if {[regexp {\S} $said]} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc write_stage {name} {
  write_db $::flow_out/$name.odb
}

# The port that clocks a pin, through buffers, inverters and clock gates, and whether an odd
# number of inverters lies on the way.
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list {} $inverted] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return [list {} $inverted] }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return [list {} $inverted] }
    if {[string match *_inv_* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set iterm $next
  }
  return [list {} $inverted]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}


# Groups of sinks
# Halves a list of pins along its longer side until each part holds at most size pins within the
# diameter (um). No part straddles the seam of a stack in ::stacks, when a stage sets it.
set ::stacks {}
proc sink_spread {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc split_sinks {sinks size {diameter 0}} {
  foreach stack $::stacks {
    lassign $stack y0 y1 seam
    set below {}
    set above {}
    foreach iterm $sinks {
      if {[lindex [$iterm getAvgXY] 2] < $seam} { lappend below $iterm } else { lappend above $iterm }
    }
    if {[llength $below] && [llength $above]} {
      return [concat [split_sinks $below $size $diameter] [split_sinks $above $size $diameter]]
    }
  }
  lassign [sink_spread $sinks] dx dy
  if {[llength $sinks] <= $size && ($diameter == 0 || max($dx, $dy) <= $diameter * $::dbu)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set keyed [lmap iterm $sinks {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
  set ordered [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 0}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 $half-1] $size $diameter] \
    [split_sinks [lrange $ordered $half end] $size $diameter]]
}
proc place_at_centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

set ::stage_start [clock milliseconds]
proc elapsed {what} {
  puts [format "elapsed %-24s %7.1f s" $what [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
