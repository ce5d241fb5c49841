# Clock gates for registers with an enable, run by synthesis ahead of flip-flop mapping
# Registers that share a clock and an enable get one gate cell in place of their hold muxes. SCE is
# tied low here and joined to scan_en at the floorplan, as the RTL's own gates are.
# The sampler keeps its hold muxes: with its enables gated, synthesis mapped the ray fit 0.67 ns
# slower and the tree stage ended at -0.485 ns.
dffunmap -ce-only sakata_gfd/c:u_sampler.*
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
opt_clean
