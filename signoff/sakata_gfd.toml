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
