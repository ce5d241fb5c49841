# Stage 6: electrical repair and legal placement

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
read_design $flow_out/5_global_place.odb
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_dont_use [get_lib_cells $dont_use_cells]

# High-fanout nets again
# The gain buffers from before placement have served the placer. Built without locations, their
# trees mix loads from both sides of a macro stack (520 of 807 nets across R2/R3 came from them,
# and global routing did not converge), so they go, and repair_design rebuilds those nets from the
# placed loads.
set gain_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match gain* [$inst getName]]} { lappend gain_buffers [$inst getName] }
}
# Names one by one: a list that matches nothing makes remove_buffers strip every buffer, and r07
# lost its port buffers so.
if {[llength $gain_buffers]} {
  remove_buffers {*}$gain_buffers
}

# Read-data capture registers beside their SRAM pins
# Read data is registered at once, and the macros allow 64 fF on each DOUT pin. Placed freely, the
# capture flops stood up to 330 um from their pins (81 fF at the fast corner in the first frozen
# run), so each flop that a macro output drives alone moves to its pin, on the first row outside
# the macro's keep-out, and legalization settles it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set captures 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $pin} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {[$flop findITerm CLK] eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set master [$flop getMaster]
    if {$y < $centre_y} {
      set y [expr {[$box yMin] - $halo - [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    $flop setLocation [expr {$x - [$master getWidth] / 2}] $y
    $flop setPlacementStatus PLACED
    incr captures
  }
}
puts "SRAM read-data capture flops placed at their pins: $captures"

# Slew, capacitance and fanout, ahead of legalization
estimate_parasitics -placement
repair_design
connect_supplies
elapsed repair_design

detailed_placement
elapsed detailed_placement

# Setup repair on every violating endpoint, so that the tree starts from placement-level timing
# Without rebuffering: it strung 21 buffers of one load each in a row on a side path of the
# ray fit, and after the tree such a chain of 27 set the worst path (-0.173 ns).
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -sequence unbuffer,sizeup,swap,clone,split
connect_supplies
elapsed repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_out/reports/6_check_placement.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_out/reports/6_grid_$net.rpt
}
elapsed check_power_grid

estimate_parasitics -placement
report_design_area
check_constraints
write_stage 6_detail_place
