# Clock cells, shared by the clock-tree check and the segment table

# Buffers, inverters and clock gates pass the clock on
set kinds [dict create]
proc kind {master} {
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock] || $cell eq ""} {
      set kind sink
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } elseif {[string match *lgcp_* $name]} {
      set kind gate
    } else {
      set kind sink
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

# Flop and SRAM clock pins by their Liberty, since the LEF marks most of them as signals
set clock_pins [dict create]
proc register_clock {iterm} {
  set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::clock_pins $name]} {
    set pin [lindex [get_lib_pins -quiet */$name] 0]
    dict set ::clock_pins $name [expr {$pin ne "" && [get_property $pin is_register_clock]}]
  }
  return [dict get $::clock_pins $name]
}

