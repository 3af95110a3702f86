# Cordonbleu-RUDP link partition: sign-off configuration
include = "signoff/rudp_link.limits.toml"
design = "$design"

[vars]
design = "designs/rudp_link.json"
flow = "build/flow_link"

[files]
synth = "$flow/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rudp_link/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rudp_link/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/rudp_link/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rudp_link/mbist.sdc"]

# port budgets
# Shares of the period, as the mode SDCs give them: 45% outside on link_, 60% outside on the groups
# toward the top, 50% on the scan ports.
[[timing.port]]
name = "link_*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[timing]
max_slew_ns = 1.0
max_fanout = 8

# macros
# The SRAMs simulate as the bench's models of them, which carry its memory faults.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and clock gate test enables tied to test_mode after synthesis"

# hand-off
# The small text views of the hand-off are committed; make handoff builds them again.
[[rebuilt]]
committed = "handoff/rudp_link/*.lef"
built = "build/handoff/rudp_link/*.lef"

[[rebuilt]]
committed = "handoff/rudp_link/*.sdc"
built = "build/handoff/rudp_link/*.sdc"

[[rebuilt]]
committed = "handoff/rudp_link/*.rpt"
built = "build/handoff/rudp_link/*.rpt"

[[rebuilt]]
committed = "handoff/rudp_link/*.txt"
built = "build/handoff/rudp_link/*.txt"
