# Stage 9: final database, netlist, parasitics and the flow's own reports

# The ECO runs this stage on its last pass too: FINAL_FROM names the database, FINAL_CONSTRAINTS
# the constraints read after the base's, and FINAL_REPORT the script that reports in place of the
# base's reports.
source flow/scripts/open.tcl
source flow/scripts/settings.tcl
set reports $flow_out/reports
read_design [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "$flow_out/9_post_route_2.odb"}]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
if {[info exists ::env(FINAL_CONSTRAINTS)]} {
  read_constraints $::env(FINAL_CONSTRAINTS)
}
set_propagated_clock [all_clocks]
connect_supplies

# Database, layout and netlist
# The database and the DEF are written ahead of extraction, which drops the router's patches.
set block [ord::get_db_block]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog -remove_cells $physical $flow_out/final.v
write_verilog -include_pwr_gnd -remove_cells $physical $flow_out/final_pg.v
elapsed write

# Parasitics
extract_corners $flow_out/final.spef
elapsed extraction

# ECO report, in place of the base's below
if {[info exists ::env(FINAL_REPORT)]} {
  source $::env(FINAL_REPORT)
  exit
}

# Timing, functional mode
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/9_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/9_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -digits 3 > $reports/9_hold_slow.rpt
report_wns -max -digits 3 > $reports/9_summary.rpt
report_tns -max -digits 3 >> $reports/9_summary.rpt
report_wns -min -digits 3 >> $reports/9_summary.rpt
report_tns -min -digits 3 >> $reports/9_summary.rpt
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 3 >> $reports/9_summary.rpt
  }
}
# SRAM input hold, each corner: the delay cells and hold repair must cover the macros' input hold
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend sram_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
file delete $reports/9_sram_hold.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -to [get_pins $sram_inputs] -group_path_count 10 -format end \
    -digits 3 >> $reports/9_sram_hold.rpt
}
# Endpoints and nets for the correlation with sign-off
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -format end -digits 3 \
  > $reports/9_setup_endpoints.rpt
set caps {}
foreach net [get_nets *] {
  lappend caps [list [get_full_name $net] [$net capacitance [sta::find_scene slow] max] \
    [$net capacitance [sta::find_scene fast] max]]
}
set file [open $reports/9_net_caps.rpt w]
puts $file "net slow_fF fast_fF"
foreach entry [lrange [lsort -real -decreasing -index 1 $caps] 0 49] {
  lassign $entry name slow fast
  puts $file [format "%s %.2f %.2f" $name [expr {$slow * 1e15}] [expr {$fast * 1e15}]]
}
close $file
report_clock_skew -digits 3 > $reports/9_clock.rpt
report_clock_latency -digits 3 >> $reports/9_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.rpt
utl::teeStringBegin
report_design_area
set file [open $reports/9_area.rpt w]
puts -nonewline $file [utl::teeStringEnd]
close $file
check_antennas -report_file $reports/9_antenna.rpt
puts [exec cat $reports/9_summary.rpt]
elapsed reports
