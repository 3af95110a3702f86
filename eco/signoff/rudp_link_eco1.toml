# Cordonbleu-RUDP link partition, release 1.1: the metal-only ECO on release 1.0's layout
include = "signoff/rudp_link.limits.toml"
name = "rudp_link-eco1"
design = "$design"

[vars]
design = "designs/rudp_link_eco1.json"
flow = "build/eco1/rudp_link"
start = "build/flow_link"

[files]
synth = "build/eco1/synth_link/synth.v"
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
model = ["build/eco1/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/eco1/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco1/src/tb/sram_models.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and clock gate test enables tied to test_mode after synthesis"

# hand-off
# The small text views of the hand-off are committed; make handoff builds them again.
[[rebuilt]]
committed = "handoff/eco1/rudp_link/*.lef"
built = "build/handoff/eco1/rudp_link/*.lef"

[[rebuilt]]
committed = "handoff/eco1/rudp_link/*.sdc"
built = "build/handoff/eco1/rudp_link/*.sdc"

[[rebuilt]]
committed = "handoff/eco1/rudp_link/*.rpt"
built = "build/handoff/eco1/rudp_link/*.rpt"

[[rebuilt]]
committed = "handoff/eco1/rudp_link/*.txt"
built = "build/handoff/eco1/rudp_link/*.txt"

# metal-only change
# Release 1.0's final layout, as make rebuilds it, is the start. The spare cells are placed and
# tied in it already, so the ECO only joins them into nets: every cell, fill cell and clock-tree cell
# stays where it is. Metal1 to Metal5 and Via1 to Via4 may change; the layers listed below, which
# carry the partition's supply pins and straps, may not.
[frozen]
start = "$start/6_final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.1 accepts data headers of version 0x02 with spare cells joined by metal and via layers alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
