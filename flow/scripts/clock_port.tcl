# Stage 9: clock port feeds, after the closing passes
#
# The tree builder puts each clock's root where its sinks are and leaves the wire from the port to
# it unbuffered. ring_clk enters on the north edge, and its roots stand in band B, 450 and 1,150 um
# away: on r21's extraction the port's driving cell (the SDC's sg13g2_buf_4) gave 0.61 ns at the
# root's input and 0.51 ns at the port, against the SDC's clock-path limit of 0.5 ns. The timer does not check that limit,
# so nothing before sign-off saw it.
# A clock port whose net reaches a load farther than clock_port_reach gets a buffer beside its pin,
# which takes every load of the port. While a net of that feed has a load farther than
# clock_port_stage from its driver, a repeater goes clock_port_stage towards the farthest one and
# takes the loads beyond half a stage, so each load stays on the last buffer before it and the
# branches keep their order of arrival. clk's trunk starts beside its pin and is left alone.
# The new nets are routed on the routed database as in the closing passes, then extracted, and the
# stage stops if a pin of the feed is still over the limit.
#
# CLOCK_PORT_IN, CLOCK_PORT_OUT: databases read and written

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
# Feed buffers: the tree's level buffer, one every stage (um). With one buffer beside the pin,
# the 1,150 um to ring_clk's far root still read 0.51 ns on placement estimates at r21's tree stage.
set clock_port_buffer sg13g2_buf_16
set clock_port_reach 50.0
set clock_port_stage 450.0
set stage_out 9_clock_port
set reports $flow_out/reports
read_design $::env(CLOCK_PORT_IN)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
connect_supplies
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/scripts/route_layers.tcl
source eco/eco_route.tcl

# Clock-path limit of the SDC
set file [open $::env(FUNC_SDC)]
set sdc_text [read $file]
close $file
if {![regexp -line {^\s*set_max_transition\s+(\S+)\s+-clock_path\s} $sdc_text -> clock_limit]} {
  utl::error FLW 90 "$::env(FUNC_SDC) sets no clock-path transition limit"
}

proc um {value} { return [expr {double($value) / $::dbu}] }
proc iterm_xy {iterm} { return [lrange [$iterm getAvgXY] 1 2] }
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
proc loads {net} {
  return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

# Only the new cell moves in legalization.
proc legalize {inst} {
  set locked {}
  foreach other [$::block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
}

# A buffer at (x, y) in database units that takes the loads given from their net
set ::feed_cells {}
set ::feed_nets {}
proc add_feed_buffer {clock source loads x y} {
  set k [llength $::feed_cells]
  set master [$::db findMaster $::clock_port_buffer]
  set inst [odb::dbInst_create $::block $master clock_port_${clock}_$k]
  set net [odb::dbNet_create $::block clock_port_net_${clock}_$k]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  connect_supplies
  legalize $inst
  lappend ::feed_cells $inst
  lappend ::feed_nets $net
  return $inst
}

# Ports that need a feed
set ports {}
set port_names {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set bterm [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set far 0
  foreach iterm [loads $port_net] {
    set far [expr {max($far, [distance $pin_xy [iterm_xy $iterm]])}]
  }
  puts [format "%s: farthest load of the port %.0f um from its pin" $name $far]
  if {$far > $clock_port_reach} {
    lappend ports $name $port_net $pin_xy
    lappend port_names [$bterm getName]
  }
}
if {![llength $ports]} {
  file copy -force $::env(CLOCK_PORT_IN) $::env(CLOCK_PORT_OUT)
  set file [open $reports/$stage_out.rpt w]
  puts $file "no clock port feed"
  close $file
  exit
}

# Feeds
remove_fillers
global_route -start_incremental
set changed_nets {}
set feeds {}
foreach {name port_net pin_xy} $ports {
  lappend changed_nets $port_net
  # Beside the pin, inside the core
  set core [$block getCoreArea]
  lassign $pin_xy x y
  set x [expr {min(max($x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
  set driver [add_feed_buffer $name $port_net [loads $port_net] $x $y]
  set count 1
  while {1} {
    set net [[$driver findITerm X] getNet]
    set from [inst_xy $driver]
    set farthest {}
    set reach 0
    foreach iterm [loads $net] {
      set d [distance $from [iterm_xy $iterm]]
      if {$d > $reach} { set reach $d; set farthest $iterm }
    }
    if {$reach <= $clock_port_stage} break
    if {$count >= 8} {
      utl::error FLW 91 "$name: feed still $reach um from a load after $count buffers"
    }
    lassign $from fx fy
    lassign [iterm_xy $farthest] tx ty
    set f [expr {$clock_port_stage / $reach}]
    set beyond [lmap iterm [loads $net] {
      if {[distance $from [iterm_xy $iterm]] <= $clock_port_stage / 2} continue
      set iterm
    }]
    set driver [add_feed_buffer $name $net $beyond [expr {$fx + $f * ($tx - $fx)}] [expr {$fy + $f * ($ty - $fy)}]]
    incr count
  }
  lappend feeds $name $count
}
elapsed feeds

foreach inst $::feed_cells {
  lassign [inst_xy $inst] x y
  set net [[$inst findITerm X] getNet]
  puts [format "  %-22s %-14s at (%7.1f, %7.1f), drives %s" [$inst getName] [[$inst getMaster] getName] \
    [um $x] [um $y] [join [lmap iterm [loads $net] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] {, }]]
}

# Routing of the feed nets
foreach net [concat $changed_nets $::feed_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/${stage_out}_congestion.rpt
puts "clock trunk nets held: [hold_trunk_wires]"
filler_placement $fill_cells
connect_supplies
route_with_retry $reports/${stage_out}_route_drc.rpt
restore_held_wires
set antenna_round 0
while {[check_antennas -report_file $reports/${stage_out}_antenna.rpt] && $antenna_round < $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 3
  detailed_placement
  filler_placement $fill_cells
  connect_supplies
  route_with_retry $reports/${stage_out}_route_drc.rpt
  restore_held_wires
  incr antenna_round
}
release_held_wires
elapsed route
check_placement -verbose -report_file_name $reports/${stage_out}_check_placement.rpt
write_db $::env(CLOCK_PORT_OUT)

# Transition on the feed, on its extraction
exec env EXTRACT_ODB=$::env(CLOCK_PORT_OUT) EXTRACT_SPEF=$flow_out/$stage_out.spef openroad -no_init \
  -no_splash -exit -threads $::env(NUM_CORES) flow/scripts/extract.tcl > $reports/${stage_out}_extract.log 2>@1
foreach corner [dict keys $::corner_cap_scale] {
  read_spef -corner $corner $flow_out/${stage_out}_$corner.spef
}
set pins [lmap port $port_names { get_ports $port }]
foreach net [concat $changed_nets $::feed_nets] {
  foreach iterm [$net getITerms] {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set file [open $reports/$stage_out.rpt w]
puts $file [format "clock port feeds: %s; clock-path limit %.2f ns" $feeds $clock_limit]
set over 0
foreach pin $pins {
  # Both edges: slew_max alone gave a port's falling edge.
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set line [format "  %-40s %.4f ns%s" [get_full_name $pin] $slew [expr {$slew > $clock_limit ? "  over" : ""}]]
  puts $file $line
  puts $line
  if {$slew > $clock_limit} { incr over }
}
close $file
if {$over} {
  utl::error FLW 92 "$over pins of the clock port feeds over $clock_limit ns, see $reports/$stage_out.rpt"
}
