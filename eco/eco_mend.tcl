# ECO revision: held clock trunk wires against the nets that the passes routed again

# Each pass puts the base's clock trunk wires back after detailed routing. The router had
# rewritten them in its own view, so a net that it routed again could take their room: in run
# e1, sign-off found one short on Metal3 between _013419_, rerouted beside a pass-3 slew buffer,
# and the trunk net delaynet_7_clk. This stage reads the last pass, checks the box of every held
# wire with the router's own rules, routes each other net in a marker again, puts the held wires
# back, and checks again.

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
source eco/eco_route.tcl
set reports $flow_out/reports
file mkdir $reports
read_design $flow_out/eco_pass$::env(ECO_PASSES).odb
set block [ord::get_db_block]

puts "clock trunk nets held: [hold_trunk_wires]"
set rounds 3
set rerouted {}
for {set round 1} {1} {incr round} {
  set nets [held_conflicts $reports/eco_mend_check.rpt]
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
  route_with_retry $reports/eco_mend_route_drc.rpt
  restore_held_wires
  elapsed "route $round"
}

# Antennas of the nets routed again
# None is expected from a few short detours; one found stops the stage, since this stage does not
# place diodes.
if {[llength $rerouted] && [check_antennas -report_file $reports/eco_mend_antenna.rpt]} {
  utl::error FLW 82 "antenna violations after the held-wire mend, see $reports/eco_mend_antenna.rpt"
}
release_held_wires

set file [open $reports/eco_mend.rpt w]
puts $file "nets routed again against held clock wires: [llength $rerouted]"
foreach name $rerouted {
  puts $file "  $name"
}
close $file
write_db $flow_out/eco_pass[expr {$::env(ECO_PASSES) + 1}].odb
elapsed write
