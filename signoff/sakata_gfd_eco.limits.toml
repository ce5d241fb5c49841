# Sakata-GFD sign-off limits of the ECO revision, from the specification

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the estimate of 31,000 standard cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# transition on data nets, and 0.5 ns on clock nets as the SDC sets it
[timing]
max_slew_ns = 0.75

# core clock, 140 MHz, with 60 ps of hold uncertainty for the 150 C mission profile
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.06, 0.2]

# register ring, 25 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.2]

# scan shift, 20 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.2]

# west, pixel input from the HDR merge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# east, tile mask to tone mapping
[[timing.port]]
name = "mask_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# east, source descriptors to tone mapping
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# north, register ring
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_strobe"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 20.0]

# throughput: no input beat refused after reset
[[goal]]
figure = "bench_stall_cycles"
max = 0

# post-frame work: last pixel to last mask and descriptor beat
[[goal]]
figure = "bench_tail_cycles"
max = 40000

# outline, frozen with the RTL: 2615.04 x 1742.58 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4556000
max = 4557800
