# ECO revision: report against the base, read by flow/scripts/final.tcl after extraction

source eco/eco_figures.tcl
set dbu [$block getDbUnitsPerMicron]

# Timing, functional mode
set after [timing_figures]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/eco_setup_slow.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 3 > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
check_antennas -report_file $reports/eco_antenna.rpt

# Changes against the base
# Fill is left out on both sides, since the ECO takes it away and places it again.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_OUT)/final.odb
set base_cells [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set added 0
set resized 0
set moved 0
set touched 0
set largest_move 0.0
set present [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    incr touched
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  lassign [$inst getLocation] new_x new_y
  set move [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
  set largest_move [expr {max($largest_move, $move)}]
  set sized [expr {$master ne [[$inst getMaster] getName]}]
  set placed [expr {$move > 0 || $orient ne [$inst getOrient]}]
  incr resized $sized
  incr moved $placed
  incr touched [expr {$sized || $placed}]
}
set removed 0
foreach name [dict keys $base_cells] {
  if {![dict exists $present $name]} { incr removed }
}
incr touched $removed
set base_count [dict size $base_cells]

# Hold cells, share of standard-cell area
# As the own hold-share check counts them: repair's hold buffers and every delay cell, against
# every standard cell but fill and antenna diodes.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set eco_delay_cells 0
set eco_slew_buffers 0
set eco_fanout_buffers 0
foreach inst [$block getInsts] {
  if {[string match *eco_hold_* [$inst getName]]} { incr eco_delay_cells }
  if {[string match *eco_slew_* [$inst getName]]} { incr eco_slew_buffers }
  if {[string match *eco_fanout_* [$inst getName]]} { incr eco_fanout_buffers }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match {hold[0-9]*} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

# Report
set before [dict create]
set file [open $reports/eco_before.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] figure value
  dict set before $figure $value
}
close $file
set lines {}
lappend lines [format "%-34s %10d" "instances in the base" $base_count]
foreach {label value} [list "instances added" $added "instances resized" $resized "instances moved" $moved \
    "instances removed" $removed "instances touched" $touched] {
  lappend lines [format "%-34s %10d" $label $value]
}
lappend lines [format "%-34s %9.2f%%   limit 5%%" "share of base instances touched" [expr {100.0 * $touched / $base_count}]]
lappend lines [format "%-34s %10.2f   limit 5 um" "largest move of a base cell (um)" $largest_move]
lappend lines [format "%-34s %10d" "ECO delay cells" $eco_delay_cells]
lappend lines [format "%-34s %10d" "ECO slew buffers" $eco_slew_buffers]
lappend lines [format "%-34s %10d" "ECO fanout buffers" $eco_fanout_buffers]
lappend lines [format "%-34s %10d" "hold cells in all" $hold_cells]
lappend lines [format "%-34s %9.2f%%   limit 10%%" "hold cells, share of cell area" [expr {100.0 * $hold_area / $cell_area}]]
lappend lines ""
lappend lines [format "%-34s %10s %10s" "functional mode" base ECO]
dict for {figure value} $after {
  lappend lines [format "%-34s %10s %10s" $figure [dict get $before $figure] $value]
}
set file [open $reports/eco.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
elapsed reports
