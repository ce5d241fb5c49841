#!/bin/sh
# Cells by class, count and area, on a routed database: CENSUS_ODB=FILE census.tcl \
exec openroad -no_init -no_splash -threads 2 -exit "$0"

proc fail {message} {
  puts "census: $message"
  exit 1
}

if {![info exists ::env(CENSUS_ODB)]} {
  fail "CENSUS_ODB is not set"
}
set odb $::env(CENSUS_ODB)
if {![file readable $odb]} {
  fail "$odb is missing"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Classes in the order of the table, each with the name patterns that place a cell in it
set classes {
  "ties, flop reset pins"          {}
  "ties, SRAM pins"                {}
  "ties, logic inputs"             {}
  "clock trunk and bands"          {^clock_(trunk|band)_}
  "clock H branches and taps"      {^clock_(branch|tap)_}
  "clock fanout copies"            {^clkbuf\w*_fanout_\d+$}
  "tree builder levels"            {^clkbuf_(?!leaf_)}
  "tree builder leaves"            {^clkbuf_leaf_}
  "tree builder delay buffers"     {^delaybuf_}
  "gate leaf buffers"              {^clock_leaf_\d+$}
  "SRAM clock buffers"             {^clock_sram_\d+$}
  "useful-skew buffers"            {^useful_skew_\d+$}
  "clock gates"                    {}
  "clock gate copies"              {}
  "port buffers"                   {^(input|output)\d+$|^scan_\w+_buffer\d*$}
  "placement buffers"              {^(place|gain)\d+$}
  "fanout buffers"                 {^fanout\d+$}
  "wire buffers"                   {^wire\d+$}
  "slew and capacitance buffers"   {^(load_slew|max_cap)\d+$|^post_route_electrical_\d+$}
  "setup repair cells"             {^(rebuffer|split|clone)\d+$}
  "hold buffers"                   {^hold\d+$}
  "SRAM delay cells"               {^sram_hold_\d+$}
  "SRAM diodes"                    {^sram_diode_\d+$}
  "antenna repair diodes"          {^ANTENNA_\d+$}
  "flops"                          {}
  "logic"                          {^_\d+_$}
  "SRAM macros"                    {}
  "fill"                           {}
}
foreach {class pattern} $classes {
  set count($class) 0
  set area($class) 0.0
}

# A tie is classed by its loads: flops whose reset it holds off, SRAM pins, or logic.
proc tie_class {inst} {
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    fail "the tie [$inst getName] drives nothing"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} {
    fail "the tie [$inst getName] drives nothing"
  }
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} { return "ties, SRAM pins" }
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ne "RESET_B"} { return "ties, logic inputs" }
  }
  return "ties, flop reset pins"
}

proc class_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isFiller]} { return fill }
  if {[$master isBlock]} { return "SRAM macros" }
  if {[string match sg13g2_tie* $cell]} { return [tie_class $inst] }
  if {[regexp {^sg13g2_slgcp_\d+$} $cell]} {
    return [expr {[regexp {_copy_\d+$} $name] ? "clock gate copies" : "clock gates"}]
  }
  if {[regexp {^sg13g2_s?dfrbpq?_\d+$} $cell]} { return flops }
  foreach {class pattern} $::classes {
    if {$pattern ne "" && [regexp $pattern $name]} { return $class }
  }
  fail "no class for $name ($cell)"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [class_of $inst]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard cells exclude fill and macros
set cells 0
set cell_area 0.0
foreach {class pattern} $classes {
  if {$class in {fill "SRAM macros"}} continue
  incr cells $count($class)
  set cell_area [expr {$cell_area + $area($class)}]
}

set rule "============================  =======  ===========  ======"
puts $rule
puts [format "%-28s  %7s  %11s  %6s" class count "area um2" share]
puts $rule
foreach {class pattern} $classes {
  set share [expr {$class in {fill "SRAM macros"} ? "" : [format "%.2f%%" [expr {100 * $area($class) / $cell_area}]]}]
  puts [format "%-28s  %7d  %11.1f  %6s" $class $count($class) $area($class) $share]
}
puts [format "%-28s  %7d  %11.1f  %6s" "standard cells, no fill" $cells $cell_area "100%"]
puts $rule
