# Sakata-GFD sign-off, flat block
include = "signoff/sakata_gfd.limits.toml"
design = "design.json"
patience = 4

# results folder; a snapshot of a run can be judged with -D results=FOLDER
[vars]
results = "build/flow"

[files]
synth = "$results/1_synth.v"
odb = "$results/final.odb"
gds = "$results/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/sakata_gfd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sakata_gfd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode low"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_exchange.config_ack", "u_ring.u_config_exchange.config_ask", "u_ring.u_config_exchange.config_req", "u_ring.u_config_exchange.send_newer", "u_ring.u_status_exchange.status_ack", "u_ring.u_status_exchange.status_req"]
reason = "request, acknowledge and stale levels of the configuration and status exchanges, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_exchange.send_config"]
to = ["u_ring.u_config_exchange.core_config"]
reason = "held in the ring domain while the request is high; the core captures it once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_exchange.send_status"]
to = ["u_ring.u_status_exchange.ring_status"]
reason = "held in the core domain while the request is high; the ring captures it once the synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the core clock's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the ring clock's two-flop reset synchronizer"

# scan ports: shift-mode budget, and every port's driver and load
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# release 1.1 targets: power of the workload at the typical corner, and standard-cell area
[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "cell_area_um2"
max = 1455000

# coverage exclusions
[[coverage.exclude]]
module = "gfd_divider"
text = ["end else if (step == 5'(STEPS - 1) && overflow) begin"]
reason = "the quotient never exceeds 32767: at 1920x1536 a centroid is at most 16 x 1919 = 30704, and neither sum saturates (a whole frame sums to 2,829,680,640 in x and 2,263,449,600 in y, below 2^32 - 1)"

[[coverage.exclude]]
module = "gfd_drain"
text = ["default: begin"]
reason = "from reset on, phase holds only its five named codes, each with its own case item; an unused code can only be a power-up value before the first reset"

[[coverage.exclude]]
module = "gfd_mask_port"
text = ["default: begin"]
reason = "from reset on, state holds only its five named codes, each with its own case item; an unused code can only be a power-up value before the first reset"
