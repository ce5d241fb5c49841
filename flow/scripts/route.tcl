# Stage 8: antenna protection, global and detailed routing

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
read_design $flow_out/7_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Diodes at the SRAMs
# The SRAM abstracts carry no antenna data, so check_antennas cannot see a long net into or out of
# a macro. Every driven SRAM input, and every gate that an SRAM output drives, gets a diode beside it.
set diode_master [$db findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master sram_diode_$::diodes]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      if {[tie_driven $net]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} { add_diode $net $x $y }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "SRAM diodes: $diodes"
connect_supplies
detailed_placement
check_placement -verbose -report_file_name $flow_out/reports/8_check_placement.rpt
elapsed diodes

# Global routing
source flow/scripts/route_layers.tcl
estimate_parasitics -placement
global_route -congestion_report_file $flow_out/reports/8_congestion.rpt -verbose \
  -critical_nets_percentage $critical_nets_percentage
elapsed global_route

# Slew, setup and hold again on the global routes, whose detours around the macro stacks the
# placement estimate did not see (the first complete run read slews up to 4.4 ns once routed)
estimate_parasitics -global_routing
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/8_electrical_before.rpt
# The extracted layout read 699 slews over the 1.2 ns limit (up to 2.2 ns) where the global routes
# had left 30, so this pass repairs towards the ECO revision's tighter limit.
# Incremental global routing under repair_timing broke its own edge counts (GRT-0229, a usage of
# 65516 against 2800), so the nets that repair changes are estimated from their placement and
# every net is routed globally again afterwards.
est::set_parasitics_src placement
set_max_transition $eco_data_transition [current_design]
repair_design -max_utilization $repair_max_utilization
set_max_transition $data_transition [current_design]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization \
  -sequence unbuffer,sizeup,swap,clone,split
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
connect_supplies
detailed_placement
global_route -congestion_report_file $flow_out/reports/8_congestion_repaired.rpt \
  -critical_nets_percentage $critical_nets_percentage
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/reports/8_electrical_after.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
elapsed repair_timing

# Antennas on the global routes
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
connect_supplies
check_placement -verbose -report_file_name $flow_out/reports/8_check_placement.rpt
elapsed repair_antennas

write_db $flow_out/8_global_route.odb

# Fill ahead of detailed routing, no decap
filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $flow_out/reports/8_check_placement.rpt

# Detailed routing, on the signal layers that route_layers.tcl set
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $flow_out/reports/8_route_drc.rpt -verbose 1
elapsed detailed_route

# Antennas left on the detailed routes
# Diodes need room, so the fill goes for each round and comes back before the router mends the
# nets. The first complete run left 37 nets here.
set rounds 0
while {[check_antennas -report_file $flow_out/reports/8_antenna.rpt] && $rounds < $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 3
  detailed_placement
  filler_placement $fill_cells
  connect_supplies
  detailed_route -output_drc $flow_out/reports/8_route_drc.rpt -verbose 1
  incr rounds
  elapsed "antenna round $rounds"
}
check_placement -verbose -report_file_name $flow_out/reports/8_check_placement.rpt

write_stage 8_route
