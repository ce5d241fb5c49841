# ECO routing with the clock trunk wires held, for the passes and the held-wire mend

# Clock trunk wires held
# The router writes every net with a non-default rule back without its tapers, and in one run it
# dropped the segment from the clk pin to the first trunk buffer. The ECO leaves these nets as
# they are, so their wires are kept aside and put back after each routing pass.
set ::held_wires {}

proc hold_trunk_wires {} {
  set ::held_wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set scratch [odb::dbNet_create [ord::get_db_block] eco_held_wire]
    set copy [odb::dbWire_create $scratch]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $scratch
    lappend ::held_wires $net $copy
  }
  return [expr {[llength $::held_wires] / 2}]
}

proc restore_held_wires {} {
  foreach {net copy} $::held_wires {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    [odb::dbWire_create $net] append $copy
  }
}

proc release_held_wires {} {
  foreach {net copy} $::held_wires {
    odb::dbWire_destroy $copy
  }
  set ::held_wires {}
}

# Detailed routing
# An incremental detailed_route can stop with DRT-1231 (a pin without an access point) on a net
# that the ECO never touched. The wires of each net named are dropped and the route runs again.
proc route_with_retry {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set said [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $said]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt > 3} {
      return -code error $message
    }
    set dropped 0
    foreach {line pin} $pins {
      set split [string last / $pin]
      if {$split < 0} {
        set term [$block findBTerm $pin]
      } else {
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return -code error "DRT-1231 on $pin, which has no net"
      }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    puts "detailed_route attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins,\
      wires of $dropped nets dropped"
  }
}

# Bounding box of a wire, in database units
proc wire_box {wire} {
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  set box {}
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $rect
      } else {
        lassign $box x0 y0 x1 y1
        lassign $rect a0 b0 a1 b1
        set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
  }
  return $box
}

# Nets that break a rule against a held wire
# Each detailed_route rewrites the held nets in its own view, so a net that it routes again can
# take room that the restored wires fill. The router's own check runs over each held wire's box
# (2 um around), and every net other than a held one that shares a marker with a held net is
# returned. A marker between two held nets, or between a held net and a cell, is left to
# sign-off, which reads the same rules.
proc held_conflicts {report} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set held [dict create]
  foreach {net copy} $::held_wires {
    dict set held [$net getName] 1
  }
  set conflicts [dict create]
  set markers 0
  foreach {net copy} $::held_wires {
    lassign [wire_box [$net getWire]] x0 y0 x1 y1
    file delete $report
    drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
      -output_file $report -marker_name eco_held_check
    set category [$block findMarkerCategory eco_held_check]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
    if {![file exists $report]} {
      return -code error "check_drc wrote no $report for [$net getName]"
    }
    set file [open $report]
    set text [read $file]
    close $file
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      incr markers
      set names [regexp -all -inline {net:(\S+)} $sources]
      set nets [lmap {match name} $names {set name}]
      set touches_held 0
      foreach name $nets {
        if {[dict exists $held $name]} { set touches_held 1 }
      }
      if {!$touches_held} continue
      foreach name $nets {
        if {![dict exists $held $name]} { dict set conflicts $name 1 }
      }
    }
  }
  puts "held wires checked: $markers markers, [dict size $conflicts] other nets in them"
  return [dict keys $conflicts]
}
