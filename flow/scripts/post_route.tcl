# Stage 9: repair on the routed layout, with extracted parasitics at both corners

source flow/scripts/open.tcl
source flow/scripts/settings.tcl

# Two rounds: the second starts from the first's layout, and passes it on as it is when the
# first left nothing to repair.
set round [expr {[info exists ::env(POST_ROUTE_ROUND)] ? $::env(POST_ROUTE_ROUND) : 1}]
set stage_in [expr {$round == 1 ? "8_route" : "9_post_route"}]
set stage_out [expr {$round == 1 ? "9_post_route" : "9_post_route_$round"}]
read_design $flow_out/$stage_in.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]
connect_supplies

set block [ord::get_db_block]
set reports $flow_out/reports
source flow/scripts/route_layers.tcl
source flow/scripts/electrical.tcl
set electrical_buffer sg13g2_buf_4

# What repair left untouched keeps its place and its wires. Every other cell is new,
# resized or moved, and every net whose pins changed (buffers added or removed, pins swapped) or
# that reaches such a cell is routed again.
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
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Names of the rebuffer cells that stand in runs of at least 'length' single-load buffers
proc rebuffer_chains {length} {
  set next [dict create]
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      dict set next [$inst getName] [lindex $loads 0]
    }
  }
  set fed [dict create]
  dict for {from to} $next { dict set fed $to 1 }
  set names {}
  dict for {from to} $next {
    if {[dict exists $fed $from]} continue
    set chain [list $from $to]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= $length} { lappend names {*}$chain }
  }
  return $names
}

proc violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set said [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)$} $said]
}

proc summary {tag} {
  set ns 1e9
  set line [format "%-12s setup %7.3f tns %8.3f hold slow %7.3f hold fast %7.3f electrical %d" $tag \
    [expr {[sta::worst_slack_cmd max] * $ns}] [expr {[sta::total_negative_slack_cmd max] * $ns}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * $ns}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * $ns}] [violations]]
  puts $line
  return $line
}

# Extraction drops the router's patches from the wires, which the router then reads back as
# they are, so the database is extracted in a second session and its parasitics are read here.
proc extract_copy {odb spef} {
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) flow/scripts/extract.tcl > [file rootname $spef].log 2>@1
  foreach corner [dict keys $::corner_cap_scale] {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# Each round has a session of its own: a second round in the same session stopped with EST-0104
# (inconsistent parasitics state) in run r08.
extract_copy $flow_out/$stage_in.odb $flow_out/$stage_out.spef
set before_line [summary "routed"]
elapsed extraction

if {$round > 1 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_scene [sta::find_scene slow] min] >= 0
    && [sta::worst_slack_scene [sta::find_scene fast] min] >= 0 && [violations] == 0} {
  puts "round $round: nothing to repair"
  set file [open $reports/$stage_out.rpt w]
  puts $file $before_line
  close $file
  write_stage $stage_out
  exit
}

# Repair keeps the extracted parasitics of every net that it leaves alone and estimates the
# nets that it changes from their placement. The global router skips nets that have wires, so
# it cannot estimate them from routes here.
set before [cell_states]
set pins_before [net_pins]
remove_fillers
est::set_parasitics_src placement
# Nets over a limit on the extraction are buffered before repair_design, which would estimate
# them again from their placement.
puts "electrical buffers: [buffer_electrical $electrical_buffer 1 post_route_electrical post_route_electrical_net]"
set_max_transition $eco_data_transition [current_design]
repair_design -max_utilization $repair_max_utilization
set_max_transition $data_transition [current_design]
# Rebuffering closed the last 0.11 ns of r12 where sizing alone stopped at -0.05 ns. In run r08 it
# strung 29 buffers in a row on the worst path, each one judged a gain on its own, so chains of
# four or more single-load buffers are taken out again and the repair goes on without it.
repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100 \
  -max_utilization $repair_max_utilization
set chained [rebuffer_chains 4]
puts "buffers in chains of 4 or more: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100 \
    -max_utilization $repair_max_utilization -sequence unbuffer,sizeup,swap,clone,split
}
# Buffers that setup repair took out leave their loads on the driver: in r08 one net came to a
# fanout of 23 and one pin to a 2.33 ns slew. Slew, capacitance and fanout are repaired again.
set_max_transition $eco_data_transition [current_design]
repair_design -max_utilization $repair_max_utilization
set_max_transition $data_transition [current_design]
repair_timing -hold -hold_margin $post_route_hold_margin -max_utilization $repair_max_utilization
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
# The router rewrites the wires of nets on a non-default rule that it reads from a routed
# database. In run r08 it dropped the clock pin's Metal3 segment (an open) and the tapers at the
# trunk buffers' pins, so those nets are routed afresh.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { dict set rerouted [$net getName] $net }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[dict size $before] cells before, $changed new or changed, [dict size $rerouted] nets to route again"
global_route -congestion_report_file $reports/${stage_out}_congestion.rpt
elapsed repair

filler_placement $fill_cells
connect_supplies
detailed_route -output_drc $reports/${stage_out}_route_drc.rpt -verbose 1
set antenna_round 0
while {[check_antennas -report_file $reports/${stage_out}_antenna.rpt] && $antenna_round < $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 3
  detailed_placement
  filler_placement $fill_cells
  connect_supplies
  detailed_route -output_drc $reports/${stage_out}_route_drc.rpt -verbose 1
  incr antenna_round
}
elapsed route
check_placement -verbose -report_file_name $reports/${stage_out}_check_placement.rpt

set file [open $reports/$stage_out.rpt w]
puts $file $before_line
close $file
write_stage $stage_out
