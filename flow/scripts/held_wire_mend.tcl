# Held-wire mend: clock trunk wires against the nets that the last passes routed again
# Run after the base's closing passes (9_mend) and after the ECO's passes (eco_mend).

# Each closing or ECO pass holds the clock trunk wires aside, and puts them back after detailed
# routing. The router moves a trunk wire to make room for a net that it routes (r19: a jog of
# clock_branch_net_A_1_0 beside _077586_'s pin, 0.5 um of delaynet_27_clk beside net35132), so
# the wire put back can break the spacing rules against that net: sign-off found one Metal3 short
# in run e1 (_013419_ against delaynet_7_clk) and one in r18 (_077586_ against
# clock_branch_net_A_1_0, after closing pass 1).
#
# A round checks the box of every trunk wire with the router's own rules, then routes each other
# net in a marker again with the trunk nets taken out of the router's hands: their wires become
# routing obstructions and the nets special, and both go back after the route. Left to the router,
# the trunk nets were rewritten with Min Area and spacing markers of their own (45 in r20's first
# try) and the clk pin's segment was dropped, so that extraction failed.
# The router keeps its view of the layout from one command to the next in a session: a check after
# a route read none of the markers of the wires put back (r19), and a route after a check ignored
# the obstructions made in between (r20's second try). Each check and each route therefore runs in
# a session of its own, driven by this script, for up to three rounds.
#
# MEND_IN, MEND_OUT: databases read and written; MEND_NAME: prefix of the reports
# Sessions that this script starts: MEND_CHECK = 1 checks MEND_IN and stops with an error naming
# each net in a marker with a trunk wire; MEND_NETS routes the nets named again.

source flow/scripts/open.tcl
source flow/scripts/settings.tcl
source eco/eco_route.tcl
set reports $flow_out/reports
set mend_name $::env(MEND_NAME)
file mkdir $reports

# Held wires as blockages
# While only the nets in a marker are routed again, each held net is taken out of the router's
# hands: its wire is replaced by routing obstructions of the same shapes (wires and every layer of
# each via), its guides are kept aside, and the net is marked special, so that the router keeps the layer's spacing from the
# wires as they will be put back and neither reads nor rewrites them.
set ::held_obstructions {}
set ::held_guides {}

proc block_held_wires {} {
  set block [ord::get_db_block]
  set ::held_obstructions {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach {net copy} $::held_wires {
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach box [[$shape getTechVia] getBoxes] {
            lappend ::held_obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
              [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          lappend ::held_obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    # The router reads a special net's guides and stops on those of a port's net (DRT-0218).
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set ::held_guides $net $guides
    $net clearGuides
    $net setSpecial
  }
  return [llength $::held_obstructions]
}

proc unblock_held_wires {} {
  foreach obstruction $::held_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::held_obstructions {}
  foreach {net copy} $::held_wires {
    $net clearSpecial
    foreach guide [dict get $::held_guides $net] {
      lassign $guide layer via_layer box congested to_term jumper
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsConnectedToTerm $to_term
      $made setIsJumper $jumper
    }
  }
  set ::held_guides {}
  restore_held_wires
}

# Check session
if {[info exists ::env(MEND_CHECK)]} {
  read_design $::env(MEND_IN)
  puts "clock trunk nets: [hold_trunk_wires]"
  set nets [held_conflicts $reports/${mend_name}_check.rpt]
  release_held_wires
  if {[llength $nets]} {
    utl::error FLW 83 "nets against clock trunk wires: $nets"
  }
  puts "no net against a clock trunk wire"
  exit
}

# Route session
if {[info exists ::env(MEND_NETS)]} {
  read_design $::env(MEND_IN)
  set block [ord::get_db_block]
  puts "clock trunk nets: [hold_trunk_wires]"
  foreach name $::env(MEND_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 85 "no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "obstructions for the trunk wires: [block_held_wires]"
  route_with_retry $reports/${mend_name}_route_drc.rpt
  unblock_held_wires
  # Antennas of the nets routed again
  # None is expected from a few short detours; one found stops the stage, since this stage does not
  # place diodes.
  if {[check_antennas -report_file $reports/${mend_name}_antenna.rpt]} {
    utl::error FLW 82 "antenna violations after the held-wire mend, see $reports/${mend_name}_antenna.rpt"
  }
  release_held_wires
  write_db $::env(MEND_OUT)
  exit
}

# Driver: no router in this session
proc session {log args} {
  set failed [catch {exec env {*}$args openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    flow/scripts/held_wire_mend.tcl > $log 2>@1}]
  set file [open $log]
  set said [read $file]
  close $file
  return [list $failed $said]
}

set rounds 3
set rerouted {}
set current $::env(MEND_IN)
for {set round 0} {1} {incr round} {
  set log $reports/${mend_name}_check$round.log
  lassign [session $log MEND_IN=$current MEND_NAME=${mend_name}_check$round MEND_CHECK=1] failed said
  if {[regexp {FLW-0083\] nets against clock trunk wires: ([^\n]*)} $said -> nets]} {
  } elseif {!$failed && [string match "*no net against a clock trunk wire*" $said]} {
    break
  } else {
    utl::error FLW 84 "the check of round $round did not finish, see $log"
  }
  elapsed "check $round"
  puts "round $round: nets against clock trunk wires: $nets"
  if {$round == $rounds} {
    utl::error FLW 81 "nets still against clock trunk wires after $rounds rounds: $nets"
  }
  lappend rerouted {*}$nets
  set next $::env(MEND_OUT).[expr {$round + 1}]
  set log $reports/${mend_name}_route[expr {$round + 1}].log
  lassign [session $log MEND_IN=$current MEND_OUT=$next MEND_NAME=${mend_name}_route[expr {$round + 1}] \
    MEND_NETS=$nets] failed said
  if {$failed} {
    utl::error FLW 86 "the route of round [expr {$round + 1}] failed, see $log"
  }
  if {$current ne $::env(MEND_IN)} { file delete $current }
  set current $next
  elapsed "route [expr {$round + 1}]"
}
elapsed "check $round"

set file [open $reports/$mend_name.rpt w]
puts $file "nets routed again against clock trunk wires: [llength [lsort -unique $rerouted]] in $round rounds"
foreach name [lsort -unique $rerouted] {
  puts $file "  $name"
}
close $file
if {$current eq $::env(MEND_IN)} {
  file copy -force $current $::env(MEND_OUT)
} else {
  file rename -force $current $::env(MEND_OUT)
}
