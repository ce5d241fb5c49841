# Clock gates for registers with an enable, run by synthesis ahead of flip-flop mapping
# Each gated register keeps its hold multiplexer (gate_hold), so that ABC maps the same logic as
# without gates. With the multiplexers gone, ABC mapped the ray fit afresh and the tree stage
# missed setup there by 0.41 to 0.49 ns.

select -set rtl_gates t:sg13g2_slgcp_1
select -set rtl_gated_clocks @rtl_gates {%x:+[GCLK]} @rtl_gates %d

# Registers left on hold multiplexers
# Registers behind a gate of the RTL, since a second gate in series is not allowed for by the
# gate copies and the SRAM clock balance.
select -set behind_rtl_gates @rtl_gated_clocks {%x:+[C]} {t:$_DFFE_*} {t:$_SDFFCE_*} %u %i
# Enabled on most cycles of the workload, where a gate saves nothing: the beat counters of the
# pixel input, the column sums and the run scan's per-beat registers (0.66 to 0.90 of the cycles),
# and the ring's shift register, which holds only in strobe cycles.
# The east ports, so that desc_tready and mask_tready end on registers only.
set kept_patterns {
  u_pixel_in.column* u_pixel_in.line* u_pixel_in.frame_lines* u_pixel_in.frame_open* u_pixel_in.frame_enabled*
  u_front.column_sum*
  u_labeler.u_run_scan.run_label* u_labeler.u_run_scan.run_left* u_labeler.u_run_scan.store_count*
  u_labeler.u_run_scan.head_joined* u_labeler.u_run_scan.run_labeled*
  u_ring.ring_shift*
  u_desc_out.* u_mask.u_port.*
}
foreach pattern $kept_patterns {
  select -assert-min 1 sakata_gfd/c:$pattern {t:$_DFFE_*} {t:$_SDFFCE_*} %u %i
}
select -set kept @behind_rtl_gates
foreach pattern $kept_patterns {
  select -set kept @kept sakata_gfd/c:$pattern {t:$_DFFE_*} {t:$_SDFFCE_*} %u %i %u
}
tee -o $::env(REPORTS_DIR)/synth_gates_kept.txt select -count @kept
dffunmap -ce-only @kept

clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
select -set synth_gates t:sg13g2_slgcp_1 @rtl_gates %d
select -assert-min 1 @synth_gates

# No gate may be clocked by another
select -set gated_clocks t:sg13g2_slgcp_1 {%x:+[GCLK]} t:sg13g2_slgcp_1 %d
select -assert-none @gated_clocks {%x:+[CLK]} t:sg13g2_slgcp_1 %i

yosys tee -o $::env(REPORTS_DIR)/synth_gates.txt gate_hold GATE:GCLK @synth_gates
opt_clean
