# Stage 9: closing passes on the extracted layout

source flow/scripts/open.tcl
source flow/scripts/settings.tcl

# Each pass has a session of its own and starts from the last one's routed layout, extracted again.
# The post-route rounds time the nets that they change on placement estimates, which put the
# drain's gate enables up to 0.3 ns below their extraction (r17: -0.363 estimated against -0.070
# extracted), and each round's repair_design adds fanout buffers that OpenROAD's diode count
# asks for. Here the data nets keep their topology: cells are only resized or swapped, and a net
# still over a slew or capacitance limit on the extraction gets one buffer.
set pass $::env(CLOSE_PASS)
set stage_in [expr {$pass == 1 ? "9_post_route_2" : "9_close_[expr {$pass - 1}]"}]
set stage_out 9_close_$pass
set reports $flow_out/reports

# A pass after one that closed passes the layout on unchanged.
if {$pass > 1 && ![catch {open $reports/$stage_in.rpt} file]} {
  set said [read $file]
  close $file
  if {[string match "*closed*" $said]} {
    file copy -force $flow_out/$stage_in.odb $flow_out/$stage_out.odb
    file copy -force $reports/$stage_in.rpt $reports/$stage_out.rpt
    puts "pass $pass: the last pass closed, layout passed on"
    exit
  }
}

read_design $flow_out/$stage_in.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]
connect_supplies
set block [ord::get_db_block]
source flow/scripts/route_layers.tcl
source flow/scripts/electrical.tcl
source eco/eco_route.tcl
set electrical_buffer sg13g2_buf_4

proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc violations {} {
  with_output_to_variable said { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all -line {\(VIOLATED\)$} $said]
}

proc figures {} {
  set ns 1e9
  return [list [expr {[sta::worst_slack_cmd max] * $ns}] [expr {[sta::total_negative_slack_cmd max] * $ns}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * $ns}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * $ns}] [violations]]
}

# Extraction in a second session, as in the post-route rounds
exec env EXTRACT_ODB=$flow_out/$stage_in.odb EXTRACT_SPEF=$flow_out/$stage_out.spef openroad -no_init \
  -no_splash -exit -threads $::env(NUM_CORES) flow/scripts/extract.tcl > $flow_out/$stage_out.log 2>@1
foreach corner [dict keys $::corner_cap_scale] {
  read_spef -corner $corner $flow_out/${stage_out}_$corner.spef
}
lassign [figures] setup tns hold_slow hold_fast electrical
set line [format "pass %d start  setup %7.3f tns %8.3f hold slow %7.3f hold fast %7.3f electrical %d" $pass \
  $setup $tns $hold_slow $hold_fast $electrical]
puts $line
elapsed extraction

if {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $electrical == 0} {
  set file [open $reports/$stage_out.rpt w]
  puts $file "$line\nclosed"
  close $file
  write_stage $stage_out
  exit
}

# Repair
# As in the ECO, the global router follows the edits incrementally, and the clock trunk wires are
# held aside through detailed routing. Plain global routing after the edits, as in the post-route
# rounds, crashed in the router's callback on the first resize (r17, pass 1).
set before [cell_states]
set pins_before [net_pins]
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement
# insert_buffer legalizes the buffer that it adds, and needs a placement run in the session.
set locked [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  set inst
}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "electrical buffers: [buffer_electrical $electrical_buffer 1 close_electrical close_electrical_net]"

# Bits of a macro's bus pins, which buffer_electrical does not find by their escaped names, get a
# buffer a quarter of the way from the pin to its driver.
set dbu [$block getDbUnitsPerMicron]
with_output_to_variable said { report_check_types -max_slew -max_capacitance -violators }
set macro_buffers 0
foreach violation [split $said \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violation -> name]} continue
  if {[get_pins -quiet [string map {[ \\[ ] \\]} $name]] ne ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    utl::error FLW 41 "violator $name is neither found by its escaped name nor a single input pin"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [pin_xy $pin] pin_x pin_y
  lassign [pin_xy $driver] driver_x driver_y
  insert_buffer -buffer_cell $electrical_buffer -load_pins $pin \
    -location [list [expr {(3.0 * $pin_x + $driver_x) / 4.0 / $dbu}] [expr {(3.0 * $pin_y + $driver_y) / 4.0 / $dbu}]] \
    -buffer_name close_macro_${pass}_$macro_buffers -net_name close_macro_net_${pass}_$macro_buffers
  incr macro_buffers
}
puts "macro pin buffers: $macro_buffers"

# From the second pass on, the capture flop of a path that sizing left failing gets one more
# clock buffer, as after the tree (flow/scripts/useful_skew.tcl), where the paths that it
# launches and its hold have room and its clock stays a buffer's delay ahead of the tree's latest
# register clock. In r21 the second round was dropped, and sizing and pin swaps stopped at
# -0.093 ns at a ray-fit register, on a path of single-size cells from a flop output at 0.121 pF.
# repair_timing's own buffering reads the incremental router's trees and stopped on a routed
# net's partial tree there (RSZ-0074).
if {$pass > 1} {
  source flow/scripts/useful_skew.tcl
  set latest_clock 0
  foreach pin [all_registers -clock_pins] {
    set latest_clock [expr {max($latest_clock, [get_property $pin arrival_max_rise])}]
  }
  puts "useful skew buffers: [useful_skew $skew_buffer 0 0.4 0.2 [expr {$latest_clock - $skew_buffer_delay}]]"
}
repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100 \
  -max_utilization $repair_max_utilization -sequence sizeup,swap
# Upsized drivers make their paths faster, so hold is repaired where it fell under 30 ps. The
# rounds' 0.1 ns covers estimates of new nets, which sizing does not make, and would buffer
# every endpoint between the two (r17 left the fast corner at +0.092 ns).
repair_timing -hold -hold_margin 0.03 -max_utilization $repair_max_utilization
connect_supplies

# Only new and changed cells may move in legalization.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Nets of changed cells and of changed pins are routed again.
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set rerouted $name [$block findNet $name]
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[dict size $before] cells before, $changed new or changed, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/${stage_out}_congestion.rpt
elapsed repair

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

set file [open $reports/$stage_out.rpt w]
puts $file "$line\n$changed cells new or changed, [dict size $rerouted] nets routed again"
close $file
write_stage $stage_out
