# Stage 5: global placement, then scan stitching by location

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
read_design $flow_out/4_pdn.odb
read_constraints $::env(FUNC_SDC)
free_scan_enable

# Port buffers
# buffer_ports leaves out inputs under case analysis, so the two test inputs get theirs by hand.
set_dont_use [get_lib_cells $dont_use_cells]
buffer_ports -buffer_cell [lindex [get_lib_cells */sg13g2_buf_2] 0]
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# High-fanout nets
# Gain-based buffer trees go in ahead of placement, so that the placer sees the loads of a wide
# net as one group. Placed without them, the logic behind such nets spread out and the worst
# paths read -1.56 ns at detailed placement. Detailed placement takes them out again.
repair_design -pre_placement
connect_supplies

global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$global_place_options

# Shared tie cells
# The floorplan gives every tied pin a tie cell of its own (13,413 in r13, 6% of the cell area),
# which the placer puts beside its load. Each kind is now merged into one cell for every group of
# up to tie_fanout loads within tie_cluster_diameter, placed at the group's centre. A tie that also
# drives a port keeps its loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
  }
  set groups [split_sinks $loads $tie_fanout $tie_cluster_diameter]
  foreach group $groups {
    set shared_net [[lindex $group 0] getNet]
    foreach iterm [lrange $group 1 end] {
      $iterm disconnect
      $iterm connect $shared_net
    }
    foreach iterm [$shared_net getITerms] {
      if {[$iterm isOutputSignal]} { place_at_centre [$iterm getInst] $group }
    }
  }
  set removed 0
  foreach inst $ties {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "$tie_master: [llength $ties] cells for [llength $loads] loads, [llength $groups] kept, $removed removed"
}
connect_supplies

source flow/scripts/scan_stitch.tcl
connect_supplies

check_constraints
write_stage 5_global_place
