# Stage 7: clock tree, then setup and hold repair against it

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
read_design $flow_out/6_detail_place.odb
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc find_macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  utl::error FLW 70 "no macro matches $pattern"
}

# Clock gates near their flops
# A gate that drives a deep subtree puts that depth on top of its own, and the tree builder then
# delays every ungated register to match (1.0 ns of the 4.5 ns insertion in the first complete
# runs). So each gate gets a copy for every group of at most gate_group_size of its flops, placed
# at the group's centre. No group straddles a macro stack or spans more than gate_cluster_diameter.
# The macro rows, merged where they stand back to back across their seam
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend stacks [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
}
# Each stack keeps its seam, the top of its lower row. Flops between a stack's foot and its seam
# stand beside a shorter lower row and open onto the band below, so groups split at the seam.
# Split at the foot, one gate copy served flops on both sides of R3 and its clock net crossed it.
set merged {}
foreach span [lsort -integer -index 0 $stacks] {
  if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1] + round(2 * $macro_halo * $dbu)} {
    lset merged end 1 [expr {max([lindex $span 1], [lindex $merged end 1])}]
  } else {
    lappend merged [list {*}$span [lindex $span 1]]
  }
}
set stacks $merged
set gate_copies 0
set original_gates {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] eq $clock_gate_cell} { lappend original_gates $gate }
}
foreach gate $original_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {![llength $sinks]} continue
  set groups [split_sinks $sinks $gate_group_size $gate_cluster_diameter]
  place_at_centre $gate [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$gate_copies"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$gate_copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $group
    incr gate_copies
  }
}
puts "Clock gates: [llength $original_gates], copies: $gate_copies"

# One buffer under each gate
# The tree builder put a root buffer and a branch of two more under every gate, even one with four
# flops, so three buffers stood between a gate and its flops. Each gate now drives its group through
# a single buffer, and the builder leaves these nets alone (see the tree below).
set gate_leaf_master [$db findMaster $gate_leaf_buffer]
set hand_built_nets {}
set leaf_buffers 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  set buffer [odb::dbInst_create $block $gate_leaf_master clock_leaf_$leaf_buffers]
  set leaf_net [odb::dbNet_create $block clock_leaf_net_$leaf_buffers]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $leaf_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  place_at_centre $buffer $loads
  lappend hand_built_nets [$leaf_net getName]
  incr leaf_buffers
}
puts "Gate leaf buffers: $leaf_buffers"

# SRAM clock pins
# The builder hangs the SRAM clock pins on the same subtree as the gates, whose flops sit a gate
# and a buffer further down. Without a match the SRAM pins came 0.3 ns early, so each gets two
# buffers in series beside it.
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set sram_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} continue
    lassign [$iterm getAvgXY] found x y
    set source $net
    foreach stage {1 2} {
      set buffer [odb::dbInst_create $block $sram_buffer_master clock_sram_$sram_buffers]
      set net [odb::dbNet_create $block clock_sram_net_$sram_buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $net
      incr sram_buffers
    }
    $iterm disconnect
    $iterm connect $source
  }
}
puts "SRAM clock buffers: $sram_buffers"
connect_supplies

# Trunk
# The core clock enters at the south end of the west edge. Strong buffers on a double-width rule
# carry it east along the foot of band A and north up channel 2, to the point where R2 meets R3.
# The tree starts there, between band A and band B, with band C reached through channel 2 of R4.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set west_macro [[find_macro $trunk_channel_west] getBBox]
set east_macro [[find_macro $trunk_channel_east] getBBox]
set channel_x [expr {([um [$west_macro xMax]] + [um [$east_macro xMin]]) / 2}]
set foot_y [expr {[um [[[find_macro $trunk_foot_macro] getBBox] yMax]] + $macro_halo + 2 * 3.78}]
set top_y [um [$west_macro yMax]]
set start_x [expr {[um [$port_box xMax]] + 2 * $macro_halo}]
set start_y [expr {([um [$port_box yMin]] + [um [$port_box yMax]]) / 2}]

create_ndr -name clock_trunk -width "Metal2:Metal5 $trunk_width" -spacing "Metal2:Metal5 $trunk_spacing"
set buffer_master [$db findMaster $trunk_buffer]
set port_net [$clock_port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}

# Buffer sites along the route: one near the pin, then one at most a stage length apart along the
# foot of band A and up the channel, the last at the top.
set route [list [list $start_x $start_y] [list $start_x $foot_y] [list $channel_x $foot_y] [list $channel_x $top_y]]
set length 0.0
for {set i 1} {$i < [llength $route]} {incr i} {
  lassign [lindex $route $i-1] x0 y0
  lassign [lindex $route $i] x1 y1
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil($length / $trunk_stage_length)) + 1}]
set sites {}
for {set k 0} {$k < $stages} {incr k} {
  set left [expr {$length * $k / ($stages - 1)}]
  for {set i 1} {$i < [llength $route]} {incr i} {
    lassign [lindex $route $i-1] x0 y0
    lassign [lindex $route $i] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $leg + 1e-6 || $i == [llength $route] - 1} {
      set f [expr {$leg > 0 ? min(1.0, $left / $leg) : 0.0}]
      lappend sites [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
      break
    }
    set left [expr {$left - $leg}]
  }
}

# Nets and cells get distinct names: a SPEF reader took the node clock_trunk_1:21 of a net named
# like its driver for a pin of that cell, and dropped the trunk's parasitics.
set driver_net $port_net
set trunk_nets [list [$port_net getName]]
set trunk_insts {}
set k 0
foreach site $sites {
  set inst [odb::dbInst_create $block $buffer_master clock_trunk_$k]
  set net [odb::dbNet_create $block clock_trunk_net_$k]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm X] connect $net
  lassign $site x y
  $inst setLocation [expr {round(($x - [um [$buffer_master getWidth]] / 2) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_nets [$net getName]
  lappend trunk_insts $inst
  set driver_net $net
  incr k
}

# Distribution over the bands
# One driver per logic band takes the clock from the trunk's end: band A just below R2 and band B
# just above R3, both in channel 2, and band C through a repeater below R4 and channel 2 of R4.
# Each band's sinks, SRAM clock pins by the band their pins face, hang on their band's driver, so
# no branch of the tree below has to cross a macro stack. A single tree over the die crossed the
# R2/R3 stack with its upper branches, and their routed detours skewed it by over 1 ns.
# From each driver a buffered H runs along the middle of its band, with its root on the core's
# centre line, and ends in taps at equal wire length, one for each strip of the band. The tree
# builder then works on one strip at a time. Over a whole band its leaf-level branches ran up to
# 1,450 um and zigzagged, and the one late branch set the delay that every other was padded to.
lassign [lindex $stacks 1] ab_y0 ab_y1
lassign [lindex $stacks 2] bc_y0 bc_y1
# A sink belongs to the band on its side of the seam where the two rows of a stack meet, so that
# cells in a channel or beside a shorter row go with the band that they open onto.
proc seam {y0} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $y0} { return [[$inst getBBox] yMax] }
  }
}
set ab_seam [seam $ab_y0]
set bc_seam [seam $bc_y0]
set row_h [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_sites [dict create \
  A [list $channel_x [expr {[um $ab_y0] - $macro_halo - 2 * $row_h}] $driver_net] \
  B [list $channel_x [expr {[um $ab_y1] + $macro_halo + $row_h}] $driver_net] \
  C_repeater [list $channel_x [expr {[um $bc_y0] - $macro_halo - 2 * $row_h}] $driver_net] \
  C [list $channel_x [expr {([um $bc_y1] + [um [[$block getCoreArea] yMax]]) / 2}] C_repeater]]
set band_nets [dict create]
dict for {band site} $band_sites {
  lassign $site x y source
  set inst [odb::dbInst_create $block $buffer_master clock_band_$band]
  set net [odb::dbNet_create $block clock_band_net_$band]
  $net setSigType CLOCK
  set source_net [expr {$source eq "C_repeater" ? [dict get $band_nets C_repeater] : $source}]
  [$inst findITerm A] connect $source_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round(($x - [um [$buffer_master getWidth]] / 2) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  dict set band_nets $band $net
}
# The drivers stay at the channel mouths. Fed from the trunk's end directly, the root of band A
# took a detour of 900 um around channel 2 in global routing and came 1.2 ns late.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_x0}]
lassign [lindex $stacks 0] r1_bottom r1_top
set band_middles [dict create \
  A [expr {([um $r1_top] + [um $ab_y0]) / 2}] \
  B [expr {([um $ab_y1] + [um $bc_y0]) / 2}] \
  C [expr {([um $bc_y1] + [um [$core yMax]]) / 2}]]
set ndr_nets [concat [lrange $trunk_nets 1 end] [list clock_band_net_C_repeater]]
set strips [expr {int(pow(2, $band_tap_levels))}]
set strip_width [expr {$core_width / $strips}]
set sink_places {}
set strip_counts [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set band [expr {$y <= $ab_seam ? "A" : ($y <= $bc_seam ? "B" : "C")}]
  set strip [expr {max(0, min($strips - 1, int(([um $x] - $core_x0) / $strip_width)))}]
  lappend sink_places [list $iterm $band $strip]
  dict incr strip_counts "$band $strip"
}
# A branch that would serve no sink is left out, such as the west half of band C beside R5.
set tap_nets [dict create]
foreach band {A B C} {
  set y [dict get $band_middles $band]
  set level_nets [list [dict get $band_nets $band]]
  set level_xs [list [expr {$core_x0 + $core_width / 2}]]
  lappend ndr_nets clock_band_net_$band
  for {set level 0} {$level <= $band_tap_levels} {incr level} {
    set covered [expr {$strips >> $level}]
    set next_nets {}
    set next_xs {}
    set k 0
    foreach source $level_nets x $level_xs {
      foreach side [expr {$level == 0 ? 0 : {-1 1}}] {
        set tap_x [expr {$x + $side * $core_width / pow(2, $level + 1)}]
        set served 0
        for {set strip [expr {$k * $covered}]} {$strip < ($k + 1) * $covered} {incr strip} {
          if {[dict exists $strip_counts "$band $strip"]} { incr served [dict get $strip_counts "$band $strip"] }
        }
        if {$source eq "" || !$served} {
          lappend next_nets ""
          lappend next_xs $tap_x
          incr k
          continue
        }
        set kind [expr {$level == $band_tap_levels ? "tap" : "branch"}]
        set inst [odb::dbInst_create $block $buffer_master clock_${kind}_${band}_${level}_$k]
        set net [odb::dbNet_create $block clock_${kind}_net_${band}_${level}_$k]
        $net setSigType CLOCK
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $net
        $inst setLocation [expr {round(($tap_x - [um [$buffer_master getWidth]] / 2) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend trunk_insts $inst
        lappend next_nets $net
        lappend next_xs $tap_x
        if {$level < $band_tap_levels} { lappend ndr_nets [$net getName] }
        incr k
      }
    }
    set level_nets $next_nets
    set level_xs $next_xs
  }
  dict set tap_nets $band $level_nets
}
set band_count [dict create A 0 B 0 C 0]
foreach place $sink_places {
  lassign $place iterm band strip
  $iterm disconnect
  $iterm connect [lindex [dict get $tap_nets $band] $strip]
  dict incr band_count $band
}
foreach name [concat [lindex $trunk_nets 0] $ndr_nets] {
  assign_ndr -ndr clock_trunk -net $name
}
set hand_built_nets [concat $hand_built_nets $ndr_nets]
connect_supplies
puts [format "Clock trunk: %d x %s over %.0f um, from (%.0f, %.0f) to (%.0f, %.0f)" $stages $trunk_buffer \
  $length $start_x $start_y $channel_x $top_y]
puts "Clock sinks by band: $band_count"

# The trunk buffers go where they were drawn and the cells beside them make room.
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
elapsed trunk

# Tree
# The tree builder finds both clocks from the constraints and builds below each tap. Clock gates
# and SRAM clock pins go on one subtree and the flops on another, and the builder then balances
# them against each other. It passes nets with a single load, but gave even the trunk's end, with
# three, a root buffer 245 um off and a branch level (0.3 ns), so it skips every net that the flow
# has built itself.
# Dummy loads are left out: the builder finds no layout for its dummy inverter here (CTS-0118).
set_cts_config -skip_nets $hand_built_nets
# Each gate and its buffer add two skipped nets and a warning for each.
suppress_message CTS 41
suppress_message CTS 44
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -tree_buf $tree_level_buffer \
  -sink_clustering_buffer $tree_leaf_buffer \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -macro_clustering_size $tree_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance -library $tree_library -apply_ndr none -dont_use_dummy_load
unsuppress_message CTS 41
unsuppress_message CTS 44

# Leaves that clock gate copies
# The builder gives gate copies the same leaf buffer as flops, but groups them over 150 um and
# each clock pin is twice a flop's, so these leaves get a stronger buffer.
set gate_cluster_master [$db findMaster $tree_gate_cluster_buffer]
set gate_clusters 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      $inst swapMaster $gate_cluster_master
      incr gate_clusters
      break
    }
  }
}
puts "Gate cluster leaves: $gate_clusters"
connect_supplies
detailed_placement
elapsed clock_tree_synthesis

# Clock fanout
# The builder left the ring clock's register root driving 32 leaf buffers, against the fanout
# limit of 8 that the Liberty sets. Such a driver gets a copy of itself for every 8 of its loads.
set fanout_copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $tree_cluster_size} continue
  foreach group [split_sinks $loads $tree_cluster_size] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_fanout_$fanout_copies"]
    set copy_net [odb::dbNet_create $block "[$net getName]_fanout_$fanout_copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $net
    [$copy getFirstOutput] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $group
    incr fanout_copies
  }
}
puts "Clock fanout copies: $fanout_copies"
connect_supplies
detailed_placement

# Constraints against the built tree
# Port delays count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $flow_out/reports/7_clock_skew.rpt
elapsed constraints

# Data transition towards the revision's limit
# repair_design takes the SDC's limit, so it is tightened for this one pass. Nets that cannot reach
# it cheaply are left to the 1.2 ns limit of the base revision.
set_max_transition $eco_data_transition [current_design]
repair_design -max_utilization $repair_max_utilization
set_max_transition $data_transition [current_design]
connect_supplies
detailed_placement
elapsed repair_design

# Delay cells at the SRAM inputs
# The macros need about 1.0 ns of input hold at the slow corner, so every driven input gets one
# delay cell beside its pin before hold repair adds what is still missing. They go in ahead of setup
# repair, so that it sees them.
set delay_cells 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $sram_delay_cell -load_pins $pin -buffer_name sram_hold_$delay_cells \
      -net_name sram_hold_net_$delay_cells
    incr delay_cells
  }
}
puts "SRAM input delay cells: $delay_cells"
connect_supplies
detailed_placement
elapsed sram_delay_cells

# Setup
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization \
  -sequence unbuffer,sizeup,swap,clone,split
connect_supplies
detailed_placement
elapsed repair_timing_setup

# Useful skew
# Two passes of one buffer each (about 0.1 ns apiece at the slow corner). Endpoints within 0.3 ns
# at this stage came out of routing up to 0.25 ns worse in run r12.
source flow/scripts/useful_skew.tcl
set latest_clock 0
foreach pin [all_registers -clock_pins] {
  set latest_clock [expr {max($latest_clock, [get_property $pin arrival_max_rise])}]
}
puts [format "latest register clock before useful skew: %.3f ns" $latest_clock]
set skew_buffers 0
foreach pass {1 2} {
  incr skew_buffers [useful_skew $skew_buffer 0.3 0.4 0.2 [expr {$latest_clock - $skew_buffer_delay}]]
}
puts "useful skew buffers: $skew_buffers"
connect_supplies
detailed_placement
elapsed useful_skew

# Hold at both corners, with margin over the constraint's uncertainty
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $flow_out/reports/7_check_placement.rpt
elapsed repair_timing_hold

estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_design_area
check_constraints
write_stage 7_cts
