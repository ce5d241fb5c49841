# Holds a placed sakata_gfd database and the flow's settings to the floorplan and scan targets.
# Usage: openroad -no_init -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB naming the
# database (default build/flow/5_global_place.odb). Exits non-zero on any failure.

set odb_file build/flow/5_global_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set odb_file $::env(FLOORPLAN_ODB)
}
set failures 0
proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} { incr ::failures }
}
proc finish {} {
  puts "$::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# Targets
set goal_utilization 53.0
set utilization_tolerance 2.0
set aspect_range {1.4 1.6}
set signal_layer_range {Metal2 Metal5}
set supply_pin_layer TopMetal2
set min_halo 5.0
set min_channel 40.0
set min_seam 1.0
set stacks {{R2 R3} {R4 R5}}
set planned_rows {
  R1 MX {u_labeler.u_run_mem.u_macro u_labeler.u_acc_mem_0.u_macro u_labeler.u_acc_mem_1.u_macro}
  R2 R0 {u_labeler.u_acc_mem_2.u_macro u_labeler.u_acc_mem_3.u_macro}
  R3 MX {u_tile_map.u_bank_a0.u_macro u_tile_map.u_bank_a1.u_macro u_tile_map.u_bank_a2.u_macro u_mask.u_mask_buf_0.u_macro}
  R4 R0 {u_tile_map.u_bank_b0.u_macro u_tile_map.u_bank_b1.u_macro u_tile_map.u_bank_b2.u_macro u_mask.u_mask_buf_1.u_macro}
  R5 MX {u_tile_map.u_bank_a3.u_macro u_tile_map.u_bank_b3.u_macro}
}
set planned_sides {
  west_south {clk rst_n scan_en scan_mode scan_in* scan_out*}
  west {pix_*}
  east {mask_* desc_*}
  north {ring_*}
}
set planned_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk}

# Flow settings
if {[catch {source flow/scripts/settings.tcl} message]} {
  verdict 0 "flow settings readable ($message)"
  finish
}
verdict [expr {abs(100.0 * $target_utilization - $goal_utilization) < 1e-6}] \
  "flow targets $goal_utilization% utilization ([expr {100.0 * $target_utilization}]%)"
verdict [expr {$die_aspect >= [lindex $aspect_range 0] && $die_aspect <= [lindex $aspect_range 1]}] \
  "flow targets a die aspect within $aspect_range ($die_aspect)"
verdict [expr {$signal_layers eq $signal_layer_range}] "flow routes signals on [join $signal_layer_range -] ([join $signal_layers -])"
verdict [expr {$scan_chains == [llength [dict keys $planned_chains]]}] "flow builds [llength [dict keys $planned_chains]] scan chains ($scan_chains)"
set flow_rows {}
foreach {row orient items} $macro_rows {
  foreach item $items {
    if {$item eq "gap" || [lindex $item 0] eq "channel"} continue
    dict set flow_rows $item [list $row $orient]
  }
}
set rows_match 1
foreach {row orient names} $planned_rows {
  foreach name $names {
    set found 0
    dict for {pattern entry} $flow_rows {
      if {[string match $pattern $name] && $entry eq [list $row $orient]} { set found 1 }
    }
    if {!$found} {
      puts "     $name is not in row $row, $orient in the flow settings"
      set rows_match 0
    }
  }
}
verdict $rows_match "flow settings give every macro its planned row and orientation"
verdict [expr {$macro_halo >= $min_halo}] "flow keeps $min_halo um or more around macros ($macro_halo)"

# Database
if {![file exists $odb_file]} {
  verdict 0 "database $odb_file exists"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
puts "     database $odb_file"

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "die %.1f x %.1f um, long side east-west, aspect %.3f within %s" $die_w $die_h $aspect $aspect_range]
# Utilization is the floorplan's target with scan flops, so it is taken from the scan-mapped database when the
# flow names one: buffering and repair after the floorplan add area that the target leaves out.
set area_block $block
if {[info exists ::env(UTILIZATION_ODB)]} {
  set area_database [odb::dbDatabase_create]
  odb::read_db $area_database $::env(UTILIZATION_ODB)
  set area_block [[$area_database getChip] getBlock]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$area_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - $goal_utilization) <= $utilization_tolerance}] \
  [format "utilization %.2f%% within %.0f%% +-%.0f at the floorplan (cells %.0f um2, macros %.0f um2)" \
    $utilization $goal_utilization $utilization_tolerance $cell_area $macro_area]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set planned_count 0
foreach {row orient names} $planned_rows { incr planned_count [llength $names] }
verdict [expr {[llength $macros] == $planned_count}] "[llength $macros] macros, $planned_count planned"
set legal 1
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "     $name is [$inst getPlacementStatus], not fixed"
    set legal 0
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "     $name lies outside the core"
    set legal 0
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    puts "     $name is off the manufacturing grid"
    set legal 0
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "     $name overlaps [$other getName]"
      set legal 0
    }
  }
}
verdict $legal "macros fixed, inside the core, on grid and apart"

# Rows, orientations and pin edges
set row_y {}
set rows_ok 1
set orient_ok 1
set facing_ok 1
foreach {row orient names} $planned_rows {
  set ys {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "     $name is missing"
      set rows_ok 0
      continue
    }
    if {[$inst getOrient] ne $orient} {
      puts "     $name is [$inst getOrient], planned $orient"
      set orient_ok 0
    }
    lappend ys [[$inst getBBox] yMin]

    # The signal pins must face logic: no macro or core edge within twice the halo beyond them
    set box [$inst getBBox]
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
    set mid [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set reach [expr {round(2 * $min_halo * $dbu)}]
    if {$pins == 0} continue
    if {$pin_y / $pins < $mid} {
      set y0 [expr {[$box yMin] - $reach}]
      set y1 [$box yMin]
    } else {
      set y0 [$box yMax]
      set y1 [expr {[$box yMax] + $reach}]
    }
    set blocked [expr {$y0 < [$core yMin] || $y1 > [$core yMax]}]
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax] && [$obox yMin] < $y1 && $y0 < [$obox yMax]} {
        set blocked 1
      }
    }
    if {$blocked} {
      puts "     $name has its pins against a macro or the core edge"
      set facing_ok 0
    }
  }
  if {[llength [lsort -unique $ys]] > 1} {
    puts "     $row is not level"
    set rows_ok 0
  }
  dict set row_y $row [lindex $ys 0]
}
set order [lmap {row y} $row_y {set y}]
if {$order ne [lsort -integer $order] || [dict get $row_y R1] != [$core yMin]} {
  puts "     rows are not R1 to R5 from the core's south edge northwards"
  set rows_ok 0
}
verdict $rows_ok "macros in rows R1 to R5, R1 on the core's south edge"
verdict $orient_ok "macro orientations as planned"
verdict $facing_ok "macro pins face the logic bands"

# Vertical channels: openings that run through both rows of a back-to-back pair
foreach stack $stacks {
  set spans {}
  foreach {row orient names} $planned_rows {
    if {$row ni $stack} continue
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  set channels {}
  for {set i 1} {$i < [llength $merged]} {incr i} {
    set width [um [expr {[lindex $merged $i 0] - [lindex $merged $i-1 1]}]]
    if {$width >= $min_channel} {
      lappend channels [format "%.1f um at x %.1f" $width [um [lindex $merged $i-1 1]]]
    }
  }
  verdict [expr {[llength $channels] > 0}] \
    "channels of $min_channel um or more through [join $stack /] ([expr {[llength $channels] ? [join $channels {, }] : {none}}])"
}

# Seams: the SRAMs' Metal4 supply pins run to their edges, so back-to-back rows must not touch
foreach stack $stacks {
  lassign $stack lower upper
  set gap {}
  foreach {row orient names} $planned_rows {
    if {$row ne $lower} continue
    foreach name $names {
      set low [$block findInst $name]
      if {$low eq "NULL"} continue
      foreach {other_row other_orient other_names} $planned_rows {
        if {$other_row ne $upper} continue
        foreach other_name $other_names {
          set high [$block findInst $other_name]
          if {$high eq "NULL"} continue
          set lbox [$low getBBox]
          set hbox [$high getBBox]
          if {[$hbox xMin] >= [$lbox xMax] || [$lbox xMin] >= [$hbox xMax]} continue
          set distance [um [expr {[$hbox yMin] - [$lbox yMax]}]]
          if {$gap eq "" || $distance < $gap} { set gap $distance }
        }
      }
    }
  }
  verdict [expr {$gap ne "" && $gap >= $min_seam}] \
    "seam of $min_seam um or more between [join $stack { and }] ([expr {$gap eq "" ? "no facing macros" : [format "%.2f um" $gap]}])"
}

# Keep-outs
set halo_ok 1
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $min_halo || [um [$halo yMin]] < $min_halo} {
    puts "     [$inst getName] has no halo of $min_halo um"
    set halo_ok 0
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      puts "     row [$row getName] enters the halo of [$inst getName]"
      set halo_ok 0
      break
    }
  }
}
verdict $halo_ok "every macro has a halo and no row enters it"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
verdict [expr {$soft > 0}] "soft blockages in the macro channels ($soft)"

# Pins
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set pins_ok 1
set layers_ok 1
set bottom [[$tech findLayer [lindex $signal_layer_range 0]] getRoutingLevel]
set top [[$tech findLayer [lindex $signal_layer_range 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          puts "     supply pin $name on [[$box getTechLayer] getName]"
          set layers_ok 0
        }
      }
    }
    continue
  }
  set planned ""
  dict for {side patterns} $planned_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set planned $side }
    }
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    puts "     $name is not placed"
    set pins_ok 0
    continue
  }
  set side [side_of $bterm]
  set want [expr {$planned eq "west_south" ? "west" : $planned}]
  if {$side ne $want} {
    puts "     $name is on the $side side, planned [expr {$planned eq {} ? {nowhere} : $planned}]"
    set pins_ok 0
  } elseif {$planned eq "west_south" && [[$bterm getBBox] yMax] > [$die yMin] + [$die dy] / 4} {
    puts "     $name is not at the south end of the west edge"
    set pins_ok 0
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $bottom || $level > $top} {
        puts "     $name is on [[$box getTechLayer] getName]"
        set layers_ok 0
      }
    }
  }
}
verdict $pins_ok "pins on their planned sides"
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
verdict [expr {$layers_ok && $min_layer == $bottom && $max_layer == $top}] \
  "signal pins and routing layers within [join $signal_layer_range -], supply pins on $supply_pin_layer"

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$floating < 5} { puts "     [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
      incr floating
    }
  }
}
verdict [expr {$floating == 0}] "every supply pin on a supply net ($floating without)"

# Scan chains
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
      }
    }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend scan_flops $inst }
}
set domain_of {}
foreach inst $scan_flops {
  dict set domain_of [$inst getName] [clock_port [$inst findITerm CLK]]
}

# A synchronizer's first stage takes its data from another domain, a port or a tie cell
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match *tie* [[$driver getMaster] getName]]} { return 1 }
    if {[dict exists $::domain_of [$driver getName]]
        && [dict get $::domain_of [$driver getName]] ne [dict get $::domain_of [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A net of a chain and the nets behind the buffers and delay cells that it drives
proc scan_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] && ![string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} continue
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} { lappend nets $out }
    }
  }
  return $nets
}

set seen {}
set chains_ok 1
set ends_ok 1
set found_chains 0
dict for {index domain} $planned_chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "     scan_in\[$index\] is missing or unconnected"
    set chains_ok 0
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set ended 0
  while {1} {
    set next NULL
    set reached [scan_nets $net]
    foreach hop $reached {
      foreach iterm [$hop getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          if {$next ne "NULL"} {
            puts "     chain $index forks at [$net getName]"
            set chains_ok 0
          }
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "NULL"} {
      foreach hop $reached {
        foreach bterm [$hop getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} { set ended 1 }
        }
      }
      break
    }
    if {[dict exists $seen [$next getName]]} {
      puts "     chain $index meets [$next getName] a second time"
      set chains_ok 0
      break
    }
    dict set seen [$next getName] $index
    lappend domains [dict get $domain_of [$next getName]]
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  set domains [lsort -unique $domains]
  if {!$ended || $length == 0} {
    puts "     chain $index does not run from scan_in\[$index\] to scan_out\[$index\] ($length flops)"
    set chains_ok 0
  } elseif {$domains ne [list $domain]} {
    puts "     chain $index is clocked by [join $domains {, }], planned $domain"
    set chains_ok 0
  } else {
    incr found_chains
    if {[first_stage $last]} {
      puts "     chain $index ends on [$last getName], a synchronizer's first stage"
      set ends_ok 0
    }
  }
  puts "     chain $index: $length flops on [join $domains {, }]"
}
set missing [expr {[llength $scan_flops] - [dict size $seen]}]
verdict [expr {$chains_ok && $found_chains == [dict size $planned_chains]}] \
  "$found_chains of [dict size $planned_chains] scan chains stitched, one clock each"
verdict $ends_ok "no chain ends on a synchronizer's first stage"
verdict [expr {[llength $scan_flops] > 0 && $missing == 0}] "every one of [llength $scan_flops] scan flops in a chain ($missing left out)"

finish
