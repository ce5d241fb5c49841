# ECO revision: one pass of hold and transition repair on the routed base database

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
source flow/scripts/electrical.tcl
source eco/eco_route.tcl
source eco/eco_figures.tcl
set base_out $::env(BASE_OUT)
set reports $flow_out/reports
file mkdir $reports

# Passes
# The first pass repairs the base on its own extraction. Nets that it changes are timed on
# placement estimates until they are routed, and the router also moves some neighbours, so each
# later pass starts from the last one's routed and extracted layout and mends what is left. A
# pass that finds nothing to mend leaves the routing as it is.
set pass $::env(ECO_PASS)
if {$pass == 1} {
  set start $base_out/final.odb
  set start_spef $base_out/final
} else {
  set start $flow_out/eco_pass[expr {$pass - 1}].odb
  set start_spef $flow_out/eco_pass[expr {$pass - 1}]
}
set result $flow_out/eco_pass$pass.odb
read_design $start
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_constraints eco/constraints/sakata_gfd_eco_func.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]
foreach corner {slow fast} {
  read_spef -corner $corner ${start_spef}_$corner.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Figures before the pass
set before [timing_figures]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_pass$pass.rpt
dict for {figure value} $before {
  puts "pass $pass start: $figure $value"
}
elapsed "start timing"

# Cells and connections at the start of the pass
# Fill is left out: it goes before the repair and comes back at the end.
set base_cells [dict create]
set base_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set base_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set base_nets [$net getName] [net_pins $net] }
}

# Cells of the start locked until the end
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}

# Clock tree held as built
# Clock gates are left free: their enables are data loads, and the resizer stops on a buffer
# that it may not put in front of one. Their only size is barred from repair anyway.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend held $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clocked 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} { set clocked 0 }
    }
    if {$clocked} { lappend held $inst }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

# Incremental global routing of the nets that the repair changes
remove_fillers
source flow/scripts/route_layers.tcl
global_route -start_incremental
free_scan_enable

# Parasitics for the repair
# The repair keeps the extraction of every net that it leaves alone and estimates the nets that
# it changes from their placement. Estimates from the global routes stopped repair_design with
# RSZ-0074 on the base, whose stored guides do not reach every pin of the nets that its own
# post-route repair changed.
est::set_parasitics_src placement

# Legalizer set up with every cell locked
# insert_buffer legalizes the buffer that it adds, and crashes in the legalizer (SIGFPE) when no
# placement has run in the session yet.
detailed_placement

# Fanout
# OpenROAD counts antenna diodes as fanout and sign-off does not. Every base net over the SDC's
# limit of 8 was over only by its diodes, and the buffer that repair_design put in front of the
# loads of one of them came to sit on the worst path (setup went from -0.194 ns to -0.413 ns).
# Here diodes are left out of the count and stay where they are. A net still over keeps its most
# critical loads on its driver, and the loads with the most setup slack move to buffers placed
# among them.
set fanout_buffer sg13g2_buf_4
set fanout_limit 8
set fanout_buffers 0
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
proc fix_fanout {} {
  with_output_to_variable report { report_check_types -max_fanout -violators }
  set inserted 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\d+\s+\d+\s+-?\d*\s*\(VIOLATED\)$} $line -> name]} continue
    set limit $::fanout_limit
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      puts "no fanout buffer at $name, which is not a cell pin"
      continue
    }
    set net [get_nets -of_objects $driver]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      puts "no fanout buffer on clock net [get_full_name $net]"
      continue
    }
    set movable {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $load]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq $::antenna_diode} continue
      lappend movable [list [setup_slack $load] $load]
    }
    set count [llength $movable]
    set movable [lsort -real -decreasing -index 0 $movable]
    while {$count > $limit && [llength $movable] > 1} {
      set take [expr {min($limit, $count - $limit + 1, [llength $movable])}]
      set group [lmap entry [lrange $movable 0 [expr {$take - 1}]] {lindex $entry 1}]
      set movable [lrange $movable $take end]
      lassign [pins_centre $group] x y
      insert_buffer -buffer_cell $::fanout_buffer -load_pins $group -location [list [um $x] [um $y]] \
        -buffer_name eco_fanout_${::pass}_$::fanout_buffers -net_name eco_fanout_net_${::pass}_$::fanout_buffers
      incr ::fanout_buffers
      incr inserted
      set count [expr {$count - $take + 1}]
    }
  }
  return $inserted
}
fix_fanout
puts "fanout buffers: $fanout_buffers"
elapsed "fanout"

# Data transition
# The ECO's SDC sets 0.75 ns on data nets. Slews are fixed by sizing or buffering their drivers.
# Later passes leave repair_design out, because it would judge the first pass's nets by their
# estimates again.
# repair_design would count the diodes too, so every net that is over the fanout limit only by
# its diodes is kept from it, and its slew is left to the step after it.
if {$pass == 1} {
  set diode_fanout_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} { incr diodes } else { incr loads }
    }
    if {$loads <= $fanout_limit && $loads + $diodes > $fanout_limit} { lappend diode_fanout_nets $net }
  }
  foreach net $diode_fanout_nets {
    $net setDoNotTouch 1
  }
  puts "nets over the fanout limit only by their diodes: [llength $diode_fanout_nets]"
  repair_design -max_utilization $repair_max_utilization
  foreach net $diode_fanout_nets {
    $net setDoNotTouch 0
  }
}
elapsed "repair_design"

# Slew and capacitance left over
# repair_design judges a net by its estimate, which on detoured nets reads a third less than the
# extraction, so it leaves them as they are. Each net still over a limit gets a buffer, a third of
# the way from the driver to the loads that are over. Placed halfway, one such buffer's input net
# came out of routing at 0.81 ns.
# Buffers are sized by the load that they take over. The drain's clock-gate enables reach gate
# copies spread over 300 um, and a buf_4 in front of one such group left it at 1.09 ns.
set slew_buffer_sizes {sg13g2_buf_4 0.12e-12 sg13g2_buf_8 0.25e-12 sg13g2_buf_16}

# Later passes repair to 30 ps under the limit. The nets that they change are only estimated
# until they are routed, and the router moves some neighbours too, so that in the run before
# this margin 9 pins came out of the second pass between 0.75 and 0.76 ns.
if {$pass > 1} {
  set_max_transition [expr {$eco_data_transition - 0.03}] [current_design]
}
# buffer_electrical looks a net up again by its escaped name, which misses a net named after a
# bus port's bit: in e9's third pass a pin on mask_tdata[9] stopped it with a TypeError. Such a
# net gets its buffer here first, halfway along the net's terminals as buffer_electrical places
# a port's.
with_output_to_variable said { report_check_types -max_slew -max_capacitance -violators }
set bus_net_buffers 0
set bus_nets [dict create]
foreach line [split $said \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  if {[dict exists $bus_nets [get_full_name $net]]} continue
  if {[get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $net]]] ne ""} continue
  dict set bus_nets [get_full_name $net] 1
  set box [[sta::sta_to_db_net $net] getTermBBox]
  insert_buffer -buffer_cell [electrical_buffer_cell $net $slew_buffer_sizes] -net $net \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name eco_bus_${pass}_$bus_net_buffers -net_name eco_bus_net_${pass}_$bus_net_buffers
  incr bus_net_buffers
}
puts "bus net buffers: $bus_net_buffers"
buffer_electrical $slew_buffer_sizes 2 eco_slew_$pass eco_slew_net_$pass
puts "slew buffers: $electrical_buffers"
elapsed "slew left over"

# Delay cells at the pin
# A delay cell goes in front of each hold endpoint that is still short. At an SRAM input the
# base's own delay cell sits beside the pin and alone drives it, so the new cell goes in front of
# that one, and the SRAM net with its antenna diode is left as routed.
set eco_hold_margin 0.02
set eco_delay_cell sg13g2_dlygate4sd1_1
set delay_cells 0
proc pad_hold {pins} {
  set inserted 0
  foreach pin $pins {
    if {[get_property $pin slack_min] >= $::eco_hold_margin} continue
    if {[get_property $pin slack_max] < 1.0} {
      puts "no room for a delay cell at [get_full_name $pin], setup slack [get_property $pin slack_max]"
      continue
    }
    set load $pin
    set driver NULL
    set sinks 0
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { incr sinks }
    }
    if {$driver ne "NULL" && $sinks == 1 && [string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
      set load [get_pins [$driver getName]/A]
    }
    insert_buffer -buffer_cell $::eco_delay_cell -load_pins $load -buffer_name eco_hold_${::pass}_$::delay_cells \
      -net_name eco_hold_net_${::pass}_$::delay_cells
    incr ::delay_cells
    incr inserted
  }
  return $inserted
}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend sram_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
pad_hold $sram_inputs
puts "SRAM input delay cells: $delay_cells"
elapsed "SRAM hold"

# Hold at both corners
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization
elapsed "repair_timing -hold"

# Setup, where the repairs above or the base left it short
# Buffers are never removed, so that every base net keeps its driver. The second pass repairs
# again on the first one's extraction.
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -max_utilization $repair_max_utilization
}
elapsed "repair_timing -setup"

# Hold left over
# repair_timing can leave a few endpoints short (RSZ-0064), and setup repair can undo some.
pad_hold [all_registers -edge_triggered -data_pins]
puts "delay cells in all: $delay_cells"
elapsed "hold left over"

# Placement of new and resized cells
# Settled cells are locked, so that neither this legalization nor the one that the resizer runs
# on its own can move them. The resizer still sizes a locked cell.
proc legalize {settled} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $settled $name] && [dict get $settled $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
proc present_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}
# A resized cell that legalization would take more than 5 um from its place in the base goes
# back to its size and place at the start of the pass, and the nets that it served are buffered
# instead. Each round legalizes, then mends what the last one left, until nothing changes. Setup
# is not repaired again here, since that would size the same cells up again.
set move_limit 5.0
set origin_db [odb::dbDatabase_create]
odb::read_db $origin_db $base_out/final.odb
set origins [dict create]
foreach inst [[[$origin_db getChip] getBlock] getInsts] {
  dict set origins [$inst getName] [$inst getLocation]
}
odb::dbDatabase_destroy $origin_db
proc revert_far_moves {} {
  set reverted 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name] || ![dict exists $::origins $name]} continue
    lassign [dict get $::origins $name] origin_x origin_y
    lassign [$inst getLocation] new_x new_y
    if {hypot($new_x - $origin_x, $new_y - $origin_y) <= $::move_limit * $::dbu} continue
    lassign [dict get $::base_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells $name] $master
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts "back to its size and place: $name"
    incr reverted
  }
  return $reverted
}
set base_masters [dict map {name cell} $base_cells {lindex $cell 0}]
for {set round 1} {$round <= 4} {incr round} {
  connect_supplies
  legalize $base_masters
  set reverted [revert_far_moves]
  set buffers [expr {[fix_fanout] + [buffer_electrical $slew_buffer_sizes 2 eco_slew_$pass eco_slew_net_$pass]}]
  set padded [pad_hold [concat $sram_inputs [all_registers -edge_triggered -data_pins]]]
  puts "placement round $round: $reverted resized cells back to their size, $buffers fanout and slew\
    buffers, $padded delay cells"
  if {$reverted + $buffers + $padded == 0} break
}
if {$reverted + $buffers + $padded} {
  utl::error FLW 80 "placement has not settled after four rounds"
}
set_max_transition $eco_data_transition [current_design]
elapsed "placement"

foreach object $held {
  $object setDoNotTouch 0
}

# Cells new or changed in this pass
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr changed_cells
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr changed_cells
  }
}
puts "pass $pass: $changed_cells cells new or changed"

if {$changed_cells} {
  # Wires of changed nets
  # A net is routed again when its pins changed or one of its cells was resized or moved. The
  # incremental global router has dropped the wires of the nets that it routed again, and this
  # drops any that it missed.
  proc reroute_changed {} {
    set nets 0
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      set name [$net getName]
      set changed [expr {![dict exists $::base_nets $name] || [dict get $::base_nets $name] ne [net_pins $net]}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $::base_cells [$inst getName]]} continue
        lassign [dict get $::base_cells [$inst getName]] master x y
        if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} { set changed 1 }
      }
      if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
    }
    return $nets
  }
  puts "nets to route again: [reroute_changed]"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  elapsed "global_route"

  puts "clock trunk nets held: [hold_trunk_wires]"

  # Fill ahead of detailed routing, as in the base flow
  filler_placement $fill_cells
  connect_supplies

  # Detailed routing, held wires put back
  route_with_retry $reports/eco_route_drc.rpt
  restore_held_wires
  elapsed "detailed_route"

  # Antennas
  # Only the new diodes may move, and the router mends their nets as in the base flow.
  set rounds 0
  while {[check_antennas -report_file $reports/eco_antenna.rpt] && $rounds < $antenna_rounds} {
    remove_fillers
    set settled [present_cells]
    repair_antennas $antenna_diode -iterations 1
    connect_supplies
    legalize $settled
    filler_placement $fill_cells
    connect_supplies
    route_with_retry $reports/eco_route_drc.rpt
    restore_held_wires
    incr rounds
    elapsed "antenna round $rounds"
  }
} else {
  global_route -end_incremental
  filler_placement $fill_cells
  connect_supplies
  puts "pass $pass: nothing to mend, routing left as it was"
}
check_placement -verbose -report_file_name $reports/eco_check_placement.rpt
release_held_wires

# Placement status as in the base, new cells placed
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setPlacementStatus [expr {[dict exists $base_status $name] ? [dict get $base_status $name] : "PLACED"}]
}

# Routed database, and the base's figures for the final stage
# The extraction between the passes, the netlists and the report follow in sessions of their own:
# after detailed routing in this one, write_verilog read its own flags garbled (STA-0562), and
# extraction drops the router's patches.
write_db $result
if {$pass == 1} {
  set file [open $reports/eco_before.txt w]
  dict for {figure value} $before {
    puts $file "$figure\t$value"
  }
  close $file
}
puts "pass $pass: $delay_cells delay cells, $electrical_buffers slew buffers"
elapsed write
