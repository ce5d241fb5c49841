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

source flow/scripts/scan_stitch.tcl
connect_supplies

check_constraints
write_stage 5_global_place
