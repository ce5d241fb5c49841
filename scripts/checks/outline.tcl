#!/bin/sh
# Die outline and utilization against the floorplan settings: outline.tcl ODB [SETTINGS] [WIDTH HEIGHT] \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] common.tcl]
set words [check_args outline "outline.tcl ODB \[SETTINGS\] \[WIDTH HEIGHT\]" 1]
set root [file normalize [file join [file dirname [info script]] .. ..]]
lassign $words odb settings frozen_width frozen_height
if {$settings eq ""} {
  set settings $root/flow/scripts/settings.tcl
}
set aspect_min 1.4
set aspect_max 1.6
set aspect_tolerance_pct 1.0
set utilization_tolerance_pct 0.5

source [readable $settings]
foreach name {target_utilization die_aspect} {
  if {![info exists $name]} {
    fail "$settings does not set $name"
  }
}

set block [open_database $odb]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$width <= 0 || $height <= 0 || $core_area <= 0} {
  fail "$odb has no outline"
}
set aspect [expr {$width / $height}]

# Fill and antenna diodes are counted apart, since the floorplan's figure has neither.
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
  } elseif {[physical_only $master]} {
    set physical_area [expr {$physical_area + [um2 $master]}]
    incr physical_count
  } else {
    set cell_area [expr {$cell_area + [um2 $master]}]
  }
}
if {$cell_area <= 0} {
  fail "$odb has no standard cells"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]

puts [format "outline: die %.2f x %.2f um, aspect %.3f (limits %.1f to %.1f, floorplan %.3f)" \
  $width $height $aspect $aspect_min $aspect_max $die_aspect]
puts [format "outline: core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.2f%% (floorplan %.2f%%, %+.2f points since)" \
  $core_area $cell_area $macro_area $utilization $target [expr {$utilization - $target}]]
puts [format "outline: %d fill, decap and antenna cells, %.0f um2 (%.2f%% of the core), not counted" \
  $physical_count $physical_area [expr {100.0 * $physical_area / $core_area}]]

set failed {}
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  lappend failed [format "aspect %.3f is outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
}
if {$width <= $height} {
  lappend failed "the long side runs north-south"
}
if {abs($aspect - $die_aspect) > $die_aspect * $aspect_tolerance_pct / 100.0} {
  lappend failed [format "aspect %.3f differs from the floorplan's %.3f by more than %.0f%%" \
    $aspect $die_aspect $aspect_tolerance_pct]
}
# Repair and clock buffers only add area, so a lower figure means a larger outline.
if {$utilization < $target - $utilization_tolerance_pct} {
  lappend failed [format "utilization %.2f%% is below the floorplan's %.2f%%" $utilization $target]
}
if {$frozen_width ne ""} {
  if {abs($width - $frozen_width) > 0.005 || abs($height - $frozen_height) > 0.005} {
    lappend failed [format "die %.2f x %.2f um is not the frozen %.2f x %.2f um" \
      $width $height $frozen_width $frozen_height]
  }
}
foreach message $failed {
  puts "outline: FAIL $message"
}
if {[llength $failed]} {
  exit 1
}
puts "outline: PASS"
