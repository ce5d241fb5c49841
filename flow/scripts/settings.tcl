# Settings shared by the flow's stages and the floorplan check

# Floorplan
set target_utilization 0.53
set die_aspect 1.5
# The outline was frozen with the RTL. The derivation from the cell area is still reported, but the
# die is this one: run r17, on the mended RTL, came out two sites wider.
set frozen_die {2615.04 1742.58}
set core_margin_x 10.08
set core_margin_y 11.34
set west_channel 60.0
set macro_gap 20.16
set macro_halo 10.08
# The SRAMs' Metal4 supply pins run to their edges, and back to back they touched (VDD to VSS).
set macro_seam 2.0
set min_band_height 60.0

# Macro rows, south to north, each macro found by its instance name and listed west to east.
# 'gap' is the ordinary space between two macros. '{channel N}' opens vertical routing channel N,
# which stands at the same x in every row that names it, so that it runs through a back-to-back
# pair of rows. R3 sets the channels: it is laid out from the west channel, and every other row
# is placed around them.
# With 20 um gaps and R2 aligned to the east, no gap ran through the R2 and R3 stack, and global
# routing overflowed at the gaps' mouths and over the macros.
set channel_width 50.4
set channel_row R3
set macro_rows {
  R1 MX {*u_labeler.u_run_mem.u_macro gap *u_labeler.u_acc_mem_0.u_macro {channel 2} *u_labeler.u_acc_mem_1.u_macro}
  R2 R0 {*u_labeler.u_acc_mem_2.u_macro {channel 2} *u_labeler.u_acc_mem_3.u_macro}
  R3 MX {*u_tile_map.u_bank_a0.u_macro {channel 1} *u_tile_map.u_bank_a1.u_macro gap *u_mask.u_mask_buf_0.u_macro
    {channel 2} *u_tile_map.u_bank_a2.u_macro}
  R4 R0 {*u_tile_map.u_bank_b0.u_macro {channel 1} *u_tile_map.u_bank_b1.u_macro gap *u_mask.u_mask_buf_1.u_macro
    {channel 2} *u_tile_map.u_bank_b2.u_macro}
  R5 MX {*u_tile_map.u_bank_a3.u_macro {channel 1} *u_tile_map.u_bank_b3.u_macro}
}

# Logic bands between the rows, and the units that each one holds
set band_units {
  A {u_pixel_in.* u_front.* u_labeler.* u_drain.*}
  C {u_ring.* u_ring_reset.*}
}

# Pins by side
set pin_sides {
  west_south {clk rst_n scan_en scan_mode scan_in* scan_out*}
  west {pix_*}
  east {mask_* desc_*}
  north {ring_*}
}

# Routing
set signal_layers {Metal2 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Routing cells: plain fill only, since decap cells break Metal1 spacing on this kit
set antenna_diode sg13g2_antennanp
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_chains 9
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Cells that repair must not pick: clock gates are instantiated by the RTL only, and the smallest
# buffer made slow fanout trees and repeater chains (a 20-stage chain of it set the worst path
# after the tree).
set dont_use_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2 */sg13g2_buf_1}

# Placement
set place_density 0.55
# Ties are shared after global placement, up to the Liberty's fanout limit within a short reach.
set tie_fanout 8
set tie_cluster_diameter 40
# Timing-driven as well: without it, the worst paths of the first frozen run spread one unit over
# two bands (the pixel input across R3, the drain up the east side) and their nets came out of
# routing at 90 to 330 fF.
set global_place_options {-routability_driven -timing_driven}

# Clock tree
# The trunk runs from the clock pin along the foot of band A and up channel 2 between the
# accumulators of R2, one buffer every stage length. The tree below it keeps to the fanout limit.
set clock_gate_cell sg13g2_slgcp_1
set trunk_buffer sg13g2_buf_16
set trunk_stage_length 600.0
set trunk_width 0.4
set trunk_spacing 0.42
set trunk_foot_macro *u_labeler.u_run_mem.u_macro
set trunk_channel_west *u_labeler.u_acc_mem_2.u_macro
set trunk_channel_east *u_labeler.u_acc_mem_3.u_macro
set tree_root_buffer sg13g2_buf_16
# Left to choose, the builder put sg13g2_buf_16 at every level, and its 1,017 leaves drew 28.5 mW
# of the 86.7 mW in r13. A leaf drives up to 8 flops within 60 um (about 40 fF), which buf_4 does
# within the clock-pin slew. Levels of buf_8 added 0.2 ns of insertion at the tree stage, so the
# levels keep buf_16.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_level_buffer sg13g2_buf_16
set tree_leaf_buffer sg13g2_buf_4
set tree_gate_cluster_buffer sg13g2_buf_8
set tree_library sg13g2_stdcell_slow_1p08V_125C
set tree_cluster_size 8
set tree_cluster_diameter 60
set gate_cluster_diameter 150
# A gate copy drives its flops through one buffer, so a group is a leaf cluster at the fanout limit.
set gate_group_size 8
set gate_leaf_buffer sg13g2_buf_8
set skew_buffer sg13g2_buf_8
# A skew buffer is about 0.1 ns at the slow corner, and no clock pin may pass the latest arrival
# that the tree had before them. In r17 they made the ray fit's prefix_sum the latest sinks, 0.671 ns
# after the earliest SRAM clock pin (own clock-tree check, limit 0.6 ns).
set skew_buffer_delay 0.1
set sram_clock_buffer sg13g2_buf_8
# Two levels of the H along each band, so four taps per band, each over a strip about 650 um wide
set band_tap_levels 2
# Within a strip the legs of the tree are 75 to 150 um. With a buffer every 400 um they went
# unbuffered, and a strip's root buffer drove up to 70 loads.
set tree_buffer_distance 200

# Repair after the tree
# Hold is repaired 50 ps beyond the constraint's 40 ps (20 ps left slow-corner misses of 0.32 ns
# at sign-off), and data transition towards the 0.75 ns of the ECO revision. A margin of 80 ps
# added hold buffers on setup-critical paths and cost 0.4 ns of setup.
set hold_margin 0.05
# Estimates and extraction now take sign-off's RC corners, so the setup margin only covers the
# step from placement or global-route estimates to the routed layout.
set setup_margin 0.1
set data_transition 1.2
set eco_data_transition 0.75
set sram_delay_cell sg13g2_dlygate4sd3_1
set repair_max_utilization 75

# Global routing
# Nets on the worst paths are routed first, so that congestion detours fall on others.
set critical_nets_percentage 5

# Repair on the routed layout
# Timing, slew and capacitance are repaired once on extracted parasitics, and only what changed is
# routed again.
set post_route_setup_margin 0.03
# Nets that repair changes are timed on placement estimates until they are routed again. In r08
# an SRAM input that repair had left at +0.05 ns came out of routing at -0.005 ns.
set post_route_hold_margin 0.1
