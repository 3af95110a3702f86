# Cordonbleu-RUDP top, release 1.1: release 1.0's top assembled with the ECO partition
include = "signoff/rudp_top.limits.toml"
name = "rudp_top-eco1"
design = "$design"

[vars]
design = "designs/rudp_top_eco1.json"
flow = "build/eco1/rudp_top"
partition = "build/eco1/rudp_link"
partition_report = "build/signoff/rudp_link-eco1/report.json"
start = "build/flow_top"

[files]
synth = "$flow/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rudp_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rudp_top/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/rudp_top/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rudp_top/mbist.sdc"]

# port budgets
# The test ports have no budget of the specification's. They get 4 ns outside the block in
# every mode, and keep the functional budgets in scan shift, whose 40 ns period they fit easily.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "link*"
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "nack_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "host_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "cfg_*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# partitions and macros
[[macro]]
name = "rudp_link"
lef = "$partition/views/rudp_link.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/rudp_link_slow.lib", typical = "$partition/views/rudp_link_typ.lib", fast = "$partition/views/rudp_link_fast.lib" }
report = "$partition_report"

# The SRAMs simulate as the bench's models of them, which carry its memory faults.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco1/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/eco1/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco1/src/tb/sram_models.sv"]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_clocks.u_mbist_sync.*"]
reason = "outside pin, synchronized in the core_clk domain before any logic reads it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through a synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request"]
to = ["u_cfg.u_request_sync.*"]
reason = "register request from the reg_clk domain, taken into core_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.acknowledge"]
to = ["u_cfg.u_acknowledge_sync.*"]
reason = "register acknowledge from the core_clk domain, taken into reg_clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_write", "u_cfg.core_address*", "u_cfg.core_wdata*"]
to = ["u_fabric.*"]
reason = "access held in reg_clk registers from the request until the acknowledge falls; the fabric takes it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.rdata*"]
to = ["u_cfg.cfg_rdata*"]
reason = "read data held by the fabric until the request falls; the port takes it when the synchronized acknowledge rises"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched after the first placement, the link ports' ahead of their partitions' chains 0 to 15 and the rest into chains 16 to 19"

# supply taps
# The chip grid's TopMetal2 taps are locked in signoff/rudp_top.limits.toml ([power] sources); the
# grid script draws them there and stops if one misses a strap of its net.

# structure
[[allow]]
what = "constant_output"
names = ["host_wlast"]
reason = "every host write is a single beat, so WLAST is always 1"

# hand-off
# The small text views of the hand-off are committed; make handoff builds them again.
[[rebuilt]]
committed = "handoff/eco1/rudp_top/*.lef"
built = "build/handoff/eco1/rudp_top/*.lef"

[[rebuilt]]
committed = "handoff/eco1/rudp_top/*.sdc"
built = "build/handoff/eco1/rudp_top/*.sdc"

[[rebuilt]]
committed = "handoff/eco1/rudp_top/*.rpt"
built = "build/handoff/eco1/rudp_top/*.rpt"

[[rebuilt]]
committed = "handoff/eco1/rudp_top/*.txt"
built = "build/handoff/eco1/rudp_top/*.txt"

# top unchanged
# The ECO is inside the partitions, and the top's final DEF is release 1.0's byte for byte. The
# frozen check refuses a start that is byte-identical to the final layout ("frozen.start is the
# final layout itself"), so it starts from release 1.0's final netlist and holds the top's ports,
# netlist, clock tree and logic. Placement, base layers, pins, outline and every wiring layer are
# held by make check-eco1-top-unchanged, which compares the two DEFs byte for byte, and which also
# gives the top's cells moved and nets rerouted (both 0).
[frozen]
start = "$start/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "release 1.1 changes only the partition's metal and via layers; the top is assembled again around it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
