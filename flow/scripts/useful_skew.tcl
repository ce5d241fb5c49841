# Useful skew at the capture flops of the worst paths after the tree
# The endpoints that setup repair leaves nearest to zero are deep arithmetic (the ray fit's
# fit_term, the merge roots) whose capture flops are clocked up to 0.3 ns ahead of their launch
# flops. Such a flop gets a clock buffer of its own in front of its clock pin, one per leaf net,
# when the paths that it launches and the hold at its data pin have room for the delay, and its clock
# arrives early enough to stay within the tree's insertion.
proc useful_skew {buffer_cell slack_below launch_room hold_room latest_clock} {
  set groups [dict create]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $slack_below \
    -format end -digits 3
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> name slack]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set inst [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    set output [get_pins -quiet [get_full_name $inst]/Q]
    if {$clock_pin eq "" || $output eq ""} continue
    set lib_pin [lindex [get_lib_pins -quiet */[get_property $inst ref_name]/CLK] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_register_clock]} continue
    if {[get_property $output slack_max] < $launch_room} continue
    if {[get_property $pin slack_min] < $hold_room} continue
    if {[get_property $clock_pin arrival_max_rise] > $latest_clock} continue
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups $net $clock_pin
    puts "useful skew: [get_full_name $pin] setup $slack launch [format %.3f [get_property $output slack_max]] hold [format %.3f [get_property $pin slack_min]]"
  }
  set inserted 0
  dict for {net pins} $groups {
    insert_buffer -buffer_cell $buffer_cell -load_pins [lsort -unique $pins] \
      -buffer_name useful_skew_$::useful_skew_buffers -net_name useful_skew_net_$::useful_skew_buffers
    [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
    incr ::useful_skew_buffers
    incr inserted
  }
  return $inserted
}
set ::useful_skew_buffers 0
