#!/bin/sh
# Workload power of an unrouted database by class: ESTIMATE_ODB=FILE ESTIMATE_SIGNOFF=FOLDER power_estimate.tcl \
exec openroad -no_init -no_splash -threads 2 -exit "$0"

# Placement-estimated wires at the typical corner, with the activity of a sign-off run's workload
# (FOLDER/activity/activity.tcl, its power/ports.sdc and macro views). Pins are matched by name, so
# cells that the other netlist lacks take the default activity: judge tree-stage variants of one
# netlist against each other, not against sign-off. ESTIMATE_SWAP holds pairs of an instance
# pattern and a buffer to put in place before the estimate. ESTIMATE_DUTY names a file of flops
# behind clock gates that the workload's netlist lacked, one flop and its enable duty per line
# (scripts/enable_duty.py).

proc fail {message} {
  puts "power-estimate: $message"
  exit 1
}

foreach name {ESTIMATE_ODB ESTIMATE_SIGNOFF PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set signoff $::env(ESTIMATE_SIGNOFF)
set libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro {macro0 macro1 macro2} { lappend libs $signoff/power/$macro.lib }
foreach file [concat $libs [list $::env(ESTIMATE_ODB) $signoff/power/ports.sdc $signoff/activity/activity.tcl]] {
  if {![file readable $file]} { fail "$file is missing" }
}

foreach lib $libs { read_liberty $lib }
read_db $::env(ESTIMATE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Buffers swapped for a trial
set swapped 0
if {[info exists ::env(ESTIMATE_SWAP)]} {
  foreach {pattern cell} $::env(ESTIMATE_SWAP) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { fail "no cell $cell" }
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
}

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
set here [pwd]
cd $signoff/power
source ports.sdc
cd $here
source $signoff/activity/activity.tcl

# Clocks behind gates that the workload's netlist lacked
# Their pins take no activity by name. Every pin from the gate to the flop's clock, through the
# leaf buffers, gets the flop's clock rate in the workload times the enable duty, and half the
# duty as its share of time high.
set duty_flops 0
if {[info exists ::env(ESTIMATE_DUTY)]} {
  if {![file readable $::env(ESTIMATE_DUTY)]} { fail "$::env(ESTIMATE_DUTY) is missing" }
  set file [open $::env(ESTIMATE_DUTY)]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line flop duty
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $flop]]
    if {[llength $cell] != 1} { fail "no single flop $flop" }
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {![info exists ::so::activity($flop.CLK)]} { fail "the workload has no clock activity for $flop" }
    set clock_rate [lindex $::so::activity($flop.CLK) 0]
    set activity [list [expr {$clock_rate * $duty}] [expr {0.5 * $duty}]]
    for {set depth 0} {$depth < 8} {incr depth} {
      sta::set_power_pin_activity $pin {*}$activity
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} { fail "clock of $flop has no single driver" }
      sta::set_power_pin_activity $driver {*}$activity
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[string match *slgcp* $master]} break
      if {![string match sg13g2_buf* $master]} { fail "clock of $flop passes $master" }
      set pin [get_pins -of_objects $inst -filter "name == A"]
    }
    if {![string match *slgcp* $master]} { fail "clock of $flop reaches no gate" }
    incr duty_flops
  }
}

# Classes by instance name and cell
set classes {trunk leaf level gate_leaf sram_buffer skew gate flop sram other}
foreach class $classes {
  set count($class) 0
  set power($class) 0.0
}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match clkbuf_leaf* $name]} {
    set class leaf
  } elseif {[string match clkbuf* $name]} {
    set class level
  } elseif {[string match clock_leaf* $name]} {
    set class gate_leaf
  } elseif {[string match clock_sram* $name]} {
    set class sram_buffer
  } elseif {[string match clock_* $name]} {
    set class trunk
  } elseif {[string match useful_skew* $name]} {
    set class skew
  } elseif {[string match *slgcp* $cell]} {
    set class gate
  } elseif {[string match *dfrbp* $cell]} {
    set class flop
  } elseif {[string match RM_* $cell]} {
    set class sram
  } else {
    set class other
  }
  incr count($class)
  set power($class) [expr {$power($class) + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}

puts "power-estimate: [file tail $::env(ESTIMATE_ODB)], $swapped buffers swapped, $duty_flops gated clocks set by duty"
set total 0.0
foreach class $classes {
  puts [format "  %-12s %7d %9.3f mW" $class $count($class) [expr {$power($class) * 1e3}]]
  set total [expr {$total + $power($class)}]
}
puts [format "  %-12s %7s %9.3f mW" total "" [expr {$total * 1e3}]]
