#!/bin/sh
# ECO against its routed base, what sign-off's frozen check leaves out: eco_frozen.tcl BASE_ODB ECO_ODB [BOXES] \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] common.tcl]
lassign [check_args eco-frozen "eco_frozen.tcl BASE_ODB ECO_ODB \[BOXES\]" 2] base_odb eco_odb boxes_file
set move_limit_um 5.0
set touched_limit_pct 5.0

set eco [open_database $eco_odb]
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db [readable $base_odb]} message]} {
  fail "cannot read $base_odb: $message"
}
set base [[$base_db getChip] getBlock]
set dbu [$eco getDbUnitsPerMicron]

# Instances by name, fill left out since the ECO replaces it
proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    if {[$master isBlock]} { dict set ::macros [$inst getName] 1 }
  }
  return $cells
}
set macros [dict create]
set base_cells [cells $base]
set eco_cells [cells $eco]
if {[dict size $base_cells] == 0} {
  fail "$base_odb has no instances"
}
set failed {}

# Macros: same master, place, orientation and status
set base_macros 0
dict for {name cell} $base_cells {
  if {![dict exists $macros $name]} continue
  incr base_macros
  if {![dict exists $eco_cells $name]} {
    lappend failed "macro $name is missing"
  } elseif {[dict get $eco_cells $name] ne $cell} {
    lappend failed "macro $name changed from {$cell} to {[dict get $eco_cells $name]}"
  }
}
foreach name [dict keys $macros] {
  if {![dict exists $base_cells $name]} {
    lappend failed "macro $name is new"
  }
}
puts "eco-frozen: $base_macros macros compared"

# Power grid: every shape of every supply net
proc grid_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set list {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend list "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set shapes [$net getName] [lsort $list]
  }
  return $shapes
}
set base_grid [grid_shapes $base]
set eco_grid [grid_shapes $eco]
set grid_count 0
dict for {name shapes} $base_grid {
  incr grid_count [llength $shapes]
  if {![dict exists $eco_grid $name]} {
    lappend failed "supply net $name is missing"
  } elseif {[dict get $eco_grid $name] ne $shapes} {
    set eco_shapes [dict create]
    foreach shape [dict get $eco_grid $name] {
      dict set eco_shapes $shape 1
    }
    set lost 0
    foreach shape $shapes {
      if {![dict exists $eco_shapes $shape]} { incr lost }
    }
    set new [expr {[dict size $eco_shapes] - ([llength $shapes] - $lost)}]
    lappend failed "supply net $name lost $lost of its [llength $shapes] shapes and gained $new"
  }
}
foreach name [dict keys $eco_grid] {
  if {![dict exists $base_grid $name]} {
    lappend failed "supply net $name is new"
  }
}
if {$grid_count == 0} {
  lappend failed "$base_odb has no supply shapes"
}
puts "eco-frozen: $grid_count supply shapes on [dict size $base_grid] nets compared"

# Moves and touched instances
set added 0
set resized 0
set moved 0
set removed 0
set touched 0
set largest 0.0
set largest_name none
# Touched instances by kind, for the layout picture (scripts/gds_image.py --marks)
set boxes {}
proc mark {name kind} {
  set box [[$::eco findInst $name] getBBox]
  lappend ::boxes [format "%s %.2f %.2f %.2f %.2f %s" $kind [expr {[$box xMin] / double($::dbu)}] \
    [expr {[$box yMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}] $name]
}
dict for {name cell} $eco_cells {
  if {![dict exists $base_cells $name]} {
    incr added
    incr touched
    mark $name added
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  lassign $cell eco_master eco_x eco_y eco_orient
  set move [expr {hypot($eco_x - $x, $eco_y - $y) / $dbu}]
  if {$move > $largest} {
    set largest $move
    set largest_name $name
  }
  if {$move > $move_limit_um} {
    lappend failed [format "%s moved %.2f um" $name $move]
  }
  # A cell flipped in place counts as moved.
  set placed [expr {$move > 0 || $eco_orient ne $orient}]
  if {$placed} { incr moved }
  if {$eco_master ne $master} { incr resized }
  if {$placed || $eco_master ne $master} {
    incr touched
    mark $name [expr {$eco_master ne $master ? "resized" : "moved"}]
  }
}
if {$boxes_file ne ""} {
  set file [open $boxes_file w]
  puts $file "# kind x0 y0 x1 y1 (um) instance, written by scripts/checks/eco_frozen.tcl"
  puts $file [join $boxes \n]
  close $file
}
dict for {name cell} $base_cells {
  if {![dict exists $eco_cells $name]} {
    incr removed
    incr touched
  }
}
set share [expr {100.0 * $touched / [dict size $base_cells]}]
puts [format "eco-frozen: %d added, %d resized, %d moved, %d removed" $added $resized $moved $removed]
puts [format "eco-frozen: largest move %.2f um (%s, limit %.1f um)" $largest $largest_name $move_limit_um]
puts [format "eco-frozen: %d of %d base instances touched, %.2f%% (limit %.1f%%)" \
  $touched [dict size $base_cells] $share $touched_limit_pct]
if {$share > $touched_limit_pct} {
  lappend failed [format "%.2f%% of the base's instances touched" $share]
}

foreach message [lrange $failed 0 19] {
  puts "eco-frozen: FAIL $message"
}
if {[llength $failed] > 20} {
  puts "eco-frozen: FAIL and [expr {[llength $failed] - 20}] more"
}
if {[llength $failed]} {
  exit 1
}
puts "eco-frozen: PASS"
