# Stage 2: outline, pins, macro rows and keep-outs

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
read_design $flow_out/1_synth.odb
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Tie cells and synthesis buffers
# Every flop without a reset has its RESET_B tied high, so the single tie cell from synthesis
# gets one copy for each load before the buffers go.
set tie_hi [get_lib_cells */sg13g2_tiehi]
set tie_lo [get_lib_cells */sg13g2_tielo]
repair_tie_fanout -separation 0 [get_full_name [lindex $tie_lo 0]]/L_LO
repair_tie_fanout -separation 0 [get_full_name [lindex $tie_hi 0]]/L_HI
remove_buffers

# Area after scan replacement
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set macro_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    incr flop_count
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# Outline
# The core holds the scan-mapped cells and the macros at the target utilization. The die is
# 1.5 times as wide as it is tall (a), so with margins mx and my around a core of area A:
#   (a H - 2 mx) (H - 2 my) = A, that is a H^2 - 2 (mx + a my) H + 4 mx my - A = 0.
set core_need [expr {($scan_area + $macro_area) / $target_utilization}]
set mx $core_margin_x
set my $core_margin_y
set a $die_aspect
set b [expr {2.0 * ($mx + $a * $my)}]
set die_h [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $mx * $my - $core_need))) / (2.0 * $a)}]
set site_w 0.48
set row_h 3.78
set core_h [expr {round(($die_h - 2 * $my) / $row_h) * $row_h}]
set core_w [expr {round(($a * $die_h - 2 * $mx) / $site_w) * $site_w}]
set derived [format "%.2f x %.2f um" [expr {$core_w + 2 * $mx}] [expr {$core_h + 2 * $my}]]

# Frozen outline
lassign $frozen_die die_w die_h
set core_w [expr {round(($die_w - 2 * $mx) / $site_w) * $site_w}]
set core_h [expr {round(($die_h - 2 * $my) / $row_h) * $row_h}]
if {abs($core_w + 2 * $mx - $die_w) > 0.001 || abs($core_h + 2 * $my - $die_h) > 0.001} {
  utl::error FLW 14 "frozen die $die_w x $die_h um is not whole sites and rows inside the margins"
}
set utilization [expr {($scan_area + $macro_area) / ($core_w * $core_h)}]

puts "Floorplan derivation"
puts [format "  standard cells        %7d, %9.0f um2 as synthesized, ties in, buffers out" $cell_count $cell_area]
puts [format "  flops                 %7d" $flop_count]
puts [format "  standard cells        %7d, %9.0f um2 with scan flops" $cell_count $scan_area]
puts [format "  macros                %7d, %9.0f um2" $macro_count $macro_area]
puts [format "  core needed at %.0f%%    %9.0f um2" [expr {100 * $target_utilization}] $core_need]
puts [format "  core                  %.2f x %.2f um (%.0f um2)" $core_w $core_h [expr {$core_w * $core_h}]]
puts "  die derived           $derived"
puts [format "  die (frozen)          %.2f x %.2f um, aspect %.3f" $die_w $die_h [expr {$die_w / $die_h}]]
puts [format "  utilization           %.2f%%" [expr {100 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $mx $my [expr {$mx + $core_w}] [expr {$my + $core_h}]] -site CoreSite

# Tracks
# The platform's tracks miss the cell grid. These follow the site width and row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]
$block setMinRoutingLayer [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]

# Macros by row
set core_x0 $mx
set core_y0 $my
set core_x1 [expr {$mx + $core_w}]
set core_y1 [expr {$my + $core_h}]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# Macros of each row, west to east, and the spacers between them
set row_macros {}
set row_items {}
foreach {row orient items} $macro_rows {
  set insts {}
  set layout {}
  foreach item $items {
    if {$item eq "gap" || [lindex $item 0] eq "channel"} {
      lappend layout $item
      continue
    }
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $item [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 10 "$row: $item matches [llength $found] macros"
    }
    lappend insts [lindex $found 0]
    lappend layout [lindex $found 0]
  }
  dict set row_macros $row $insts
  dict set row_items $row $layout
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact [concat {*}[dict values $row_macros]] $inst] < 0} {
    utl::error FLW 11 "[$inst getName] belongs to no macro row"
  }
}

proc row_height {insts} {
  set height 0
  foreach inst $insts { set height [expr {max($height, [um [[$inst getMaster] getHeight]])}] }
  return $height
}
# Macros go straight onto the site grid. place_macro moves them to align a few pins with the
# tracks, which would narrow the channels, and these macros' pins follow no track pitch anyway.
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}
proc item_width {item} {
  if {$item eq "gap"} { return $::macro_gap }
  if {[lindex $item 0] eq "channel"} { return $::channel_width }
  return [um [[$item getMaster] getWidth]]
}

# Bands share the height left by the rows in proportion to their logic
set band_area [dict create A 0.0 B 0.0 C 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set band B
  foreach {name patterns} $band_units {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { set band $name }
    }
  }
  dict set band_area $band [expr {[dict get $band_area $band] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set rows_height 0.0
dict for {row insts} $row_macros {
  set rows_height [expr {$rows_height + [row_height $insts]}]
}
set free_height [expr {$core_h - $rows_height - 2 * $macro_seam}]
set total_area [expr {[dict get $band_area A] + [dict get $band_area B] + [dict get $band_area C]}]
set band_c [expr {max($min_band_height, $free_height * [dict get $band_area C] / $total_area)}]
set band_a [expr {($free_height - $band_c) * [dict get $band_area A] / ([dict get $band_area A] + [dict get $band_area B])}]
set band_a [snap $band_a $row_h]
set band_c [snap $band_c $row_h]
set band_b [expr {$free_height - $band_a - $band_c}]
if {$band_b < $min_band_height} {
  utl::error FLW 13 "band B is only $band_b um high"
}
puts "Bands, south to north"
foreach band {A B C} height [list $band_a $band_b $band_c] {
  puts [format "  %s  %8.0f um2 of cells, %6.1f um high" $band [dict get $band_area $band] $height]
}

# Row positions: R1 on the core's south edge, then band A, R2 and R3 back to back with a seam,
# band B, R4 and R5 back to back with a seam, band C.
set heights {}
dict for {row insts} $row_macros { dict set heights $row [row_height $insts] }
dict set row_y R1 $core_y0
dict set row_y R2 [expr {$core_y0 + [dict get $heights R1] + $band_a}]
dict set row_y R3 [expr {[dict get $row_y R2] + [dict get $heights R2] + $macro_seam}]
dict set row_y R4 [expr {[dict get $row_y R3] + [dict get $heights R3] + $band_b}]
dict set row_y R5 [expr {[dict get $row_y R4] + [dict get $heights R4] + $macro_seam}]

# Channel columns: the channel row is laid out eastwards from the west channel
set west_start [snap [expr {$core_x0 + $west_channel}] $site_w]
set x $west_start
set channel_x {}
foreach item [dict get $row_items $channel_row] {
  if {$item ne "gap"} {
    set x [expr {ceil($x / $site_w - 1e-9) * $site_w}]
  }
  if {[lindex $item 0] eq "channel"} {
    dict set channel_x [lindex $item 1] $x
  }
  set x [expr {$x + [item_width $item]}]
}

# Every row: macros ahead of its first channel are packed against it, and those after a channel
# start at its east side.
foreach {row orient items} $macro_rows {
  set layout [dict get $row_items $row]
  set y [dict get $row_y $row]
  set first [lsearch -index 0 $layout channel]
  set x $west_start
  if {$first >= 0} {
    set x [dict get $channel_x [lindex $layout $first 1]]
    foreach item [lreverse [lrange $layout 0 $first-1]] {
      set x [expr {$x - [item_width $item]}]
      if {$item ne "gap"} {
        set x [expr {floor($x / $site_w) * $site_w}]
        put_macro $item $x $y $orient
      }
    }
    if {$x < $west_start - 1e-6} {
      utl::error FLW 12 "$row starts at [format %.2f $x] um, inside the west channel"
    }
    set layout [lrange $layout $first end]
  }
  foreach item $layout {
    if {[lindex $item 0] eq "channel"} {
      set x [expr {[dict get $channel_x [lindex $item 1]] + $channel_width}]
    } elseif {$item eq "gap"} {
      set x [expr {$x + $macro_gap}]
    } else {
      set x [expr {ceil($x / $site_w - 1e-9) * $site_w}]
      put_macro $item $x $y $orient
      set x [expr {$x + [item_width $item]}]
    }
  }
  if {$x + $macro_halo > $core_x1} {
    utl::error FLW 15 "$row ends at [format %.2f $x] um and does not fit the core"
  }
}

# Every channel must be clear of macros in each row that names it
foreach {row orient items} $macro_rows {
  foreach item $items {
    if {[lindex $item 0] ne "channel"} continue
    set x0 [expr {round([dict get $channel_x [lindex $item 1]] * $dbu)}]
    set x1 [expr {$x0 + round($channel_width * $dbu)}]
    foreach inst [dict get $row_macros $row] {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        utl::error FLW 16 "[$inst getName] stands in channel [lindex $item 1] of $row"
      }
    }
  }
}
puts "Channels, [format %.1f $channel_width] um wide"
dict for {channel x} $channel_x {
  puts [format "  %d  %7.2f to %7.2f um" $channel $x [expr {$x + $channel_width}]]
}

# Keep-outs
# Rows are cut one halo around every macro, which keeps its pin edge free for escapes.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer fills the channel beside the rows and the gaps at their ends, and global routing
# then overflows at their mouths, so both carry soft blockages.
set channel_limit 250.0
foreach {row orient items} $macro_rows {
  set insts [dict get $row_macros $row]
  set box_w [[lindex $insts 0] getBBox]
  set box_e [[lindex $insts end] getBBox]
  set y0 [expr {[um [$box_w yMin]] - $macro_halo}]
  set y1 [expr {[um [$box_w yMax]] + $macro_halo}]
  set west_x [expr {[um [$box_w xMin]] - $macro_halo}]
  set east_x [expr {[um [$box_e xMax]] + $macro_halo}]
  if {$west_x - $core_x0 <= $channel_limit} {
    set blockage [odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round(max($y0, $core_y0) * $dbu)}] \
      [expr {round($west_x * $dbu)}] [expr {round(min($y1, $core_y1) * $dbu)}]]
    $blockage setSoft
  }
  if {$core_x1 - $east_x <= $channel_limit} {
    set blockage [odb::dbBlockage_create $block [expr {round($east_x * $dbu)}] [expr {round(max($y0, $core_y0) * $dbu)}] \
      [expr {round($core_x1 * $dbu)}] [expr {round(min($y1, $core_y1) * $dbu)}]]
    $blockage setSoft
  }
}

# The channels through the rows are kept for wiring too. Soft blockages keep global placement
# out, and repair and clock buffers may still stand there. A channel in a row on the core's edge
# leads nowhere and is left to the placer.
foreach {row orient items} $macro_rows {
  set box [[lindex [dict get $row_macros $row] 0] getBBox]
  if {[um [$box yMin]] <= $core_y0 + 1e-3 || [um [$box yMax]] >= $core_y1 - 1e-3} continue
  set y0 [expr {round(([um [$box yMin]] - $macro_halo) * $dbu)}]
  set y1 [expr {round(([um [$box yMax]] + $macro_halo) * $dbu)}]
  foreach item $items {
    if {[lindex $item 0] ne "channel"} continue
    set x0 [expr {round([dict get $channel_x [lindex $item 1]] * $dbu)}]
    set x1 [expr {$x0 + round($channel_width * $dbu)}]
    set core_y0_dbu [expr {round($core_y0 * $dbu)}]
    set core_y1_dbu [expr {round($core_y1 * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 [expr {max($y0, $core_y0_dbu)}] $x1 [expr {min($y1, $core_y1_dbu)}]]
    $blockage setSoft
  }
}

# Pins
# Clock, reset and scan sit at the south end of the west edge, pixels beside band A, the two
# streams beside band B and the ring on the north edge.
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary -unique $names]
}
set band_a_y0 [expr {[dict get $row_y R1] + [dict get $heights R1]}]
set band_a_y1 [dict get $row_y R3]
set band_b_y0 [expr {[dict get $row_y R3] + [dict get $heights R3]}]
set band_b_y1 [dict get $row_y R4]
set north_x0 [expr {$die_w / 2 - 100}]
set north_x1 [expr {$die_w / 2 + 100}]
set_io_pin_constraint -region left:[expr {$core_y0 + 5}]-[expr {$band_a_y0 - 5}] \
  -pin_names [pin_names [dict get $pin_sides west_south]] -group -order
set_io_pin_constraint -region left:[expr {$band_a_y0 + 20}]-[expr {$band_a_y1 - 20}] \
  -pin_names [pin_names [dict get $pin_sides west]] -group -order
set_io_pin_constraint -region right:[expr {$band_b_y0 + 20}]-[expr {$band_b_y1 - 20}] \
  -pin_names [pin_names [dict get $pin_sides east]] -group -order
set_io_pin_constraint -region top:$north_x0-$north_x1 \
  -pin_names [pin_names [dict get $pin_sides north]] -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

check_constraints
write_stage 2_floorplan
