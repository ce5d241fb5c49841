# Buffers for nets that are still over a slew or capacitance limit, for post-route repair and the ECO

# repair_design judges a net by its placement estimate, which misses a detour around a macro row:
# a two-pin net across R3 read 2.00 ns routed. Each net still over a limit on the parasitics now
# loaded gets one buffer, beside its driver when the driver pin is over (all loads move to the
# buffer), else between the driver and the loads that are over.
proc pin_xy {pin} {
  return [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
}

# Centre of the pins, in whole database units
proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_xy $pin] pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Buffer cell by the net's load at the slow corner. 'sizes' is a cell, optionally followed by
# pairs of a load (F) and the cell for loads above it, in rising order.
proc electrical_buffer_cell {net sizes} {
  set cell [lindex $sizes 0]
  if {[llength $sizes] > 1} {
    set load [$net capacitance [sta::find_scene slow] max]
    foreach {limit larger} [lrange $sizes 1 end] {
      if {$load > $limit} { set cell $larger }
    }
  }
  return $cell
}

# A buffer for the loads that are over goes to the mean of the driver, counted 'driver_weight'
# times, and their centre: halfway for a weight of 1, a third of the way for 2.
proc buffer_electrical {sizes driver_weight buffer_prefix net_prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set over [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne ""} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    } elseif {[get_ports -quiet [string map {[ \\[ ] \\]} $name]] ne ""} {
      set port [get_ports [string map {[ \\[ ] \\]} $name]]
      dict lappend over [[[sta::sta_to_db_port $port] getNet] getName] {}
    }
  }

  set inserted 0
  dict for {name pins} $over {
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      puts "no buffer on clock net $name"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] + [llength $port] != 1} {
      puts "no buffer on $name: [llength $driver] driving pins, [llength $port] input ports"
      continue
    }
    set buffer_name ${buffer_prefix}_$::electrical_buffers
    set net_name ${net_prefix}_$::electrical_buffers

    # An output port that is over takes the buffer halfway from its driver, with every load.
    if {[lsearch -exact $pins {}] >= 0 && [llength $driver]} {
      set box [$db_net getTermBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell [electrical_buffer_cell $net $sizes] -net $net -location [list $x $y] \
        -buffer_name $buffer_name -net_name $net_name
      incr ::electrical_buffers
      incr inserted
      continue
    }

    if {[llength $port]} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set box [[sta::sta_to_db_port $port] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } elseif {[lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $driver]] >= 0} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      lassign [pin_xy $driver] x y
    } else {
      set loads [lsearch -all -inline -not -exact $pins {}]
      lassign [pins_centre $loads] centre_x centre_y
      lassign [pin_xy $driver] x y
      set x [expr {($driver_weight * $x + $centre_x) / ($driver_weight + 1.0)}]
      set y [expr {($driver_weight * $y + $centre_y) / ($driver_weight + 1.0)}]
    }
    insert_buffer -buffer_cell [electrical_buffer_cell $net $sizes] -load_pins $loads \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $buffer_name -net_name $net_name
    incr ::electrical_buffers
    incr inserted
  }
  return $inserted
}
set ::electrical_buffers 0
