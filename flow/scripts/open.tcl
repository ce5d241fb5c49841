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
  source $::platform_dir/setRC.tcl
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

set ::stage_start [clock milliseconds]
proc elapsed {what} {
  puts [format "elapsed %-24s %7.1f s" $what [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
