# Held-wire mend: clock trunk wires against the nets that the last passes routed again
# Run after the base's closing passes (9_mend) and after the ECO's passes (eco_mend).

# Each closing or ECO pass puts the clock trunk wires back after detailed routing. The router had
# rewritten them in its own view, so a net that it routed again could take their room: sign-off
# found one short on Metal3 in each of run e1 (_013419_ against the trunk net delaynet_7_clk) and
# run r18 (_077586_ against clock_branch_net_A_1_0, after closing pass 1). This stage reads the
# last pass, checks the box of every held wire with the router's own rules, routes each other net
# in a marker again, puts the held wires back, and checks again.
# MEND_IN, MEND_OUT: databases read and written; MEND_NAME: prefix of the reports

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
source eco/eco_route.tcl
set reports $flow_out/reports
set mend_name $::env(MEND_NAME)
file mkdir $reports
read_design $::env(MEND_IN)
set block [ord::get_db_block]

puts "clock trunk nets held: [hold_trunk_wires]"
set rounds 3
set rerouted {}
for {set round 1} {1} {incr round} {
  set nets [held_conflicts $reports/${mend_name}_check.rpt]
  elapsed "check $round"
  if {![llength $nets]} break
  if {$round > $rounds} {
    utl::error FLW 81 "nets still against held clock wires after $rounds rounds: $nets"
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
  }
  puts "round $round: nets routed again: $nets"
  route_with_retry $reports/${mend_name}_route_drc.rpt
  restore_held_wires
  elapsed "route $round"
}

# Antennas of the nets routed again
# None is expected from a few short detours; one found stops the stage, since this stage does not
# place diodes.
if {[llength $rerouted] && [check_antennas -report_file $reports/${mend_name}_antenna.rpt]} {
  utl::error FLW 82 "antenna violations after the held-wire mend, see $reports/${mend_name}_antenna.rpt"
}
release_held_wires

set file [open $reports/$mend_name.rpt w]
puts $file "nets routed again against held clock wires: [llength $rerouted]"
foreach name $rerouted {
  puts $file "  $name"
}
close $file
write_db $::env(MEND_OUT)
elapsed write
