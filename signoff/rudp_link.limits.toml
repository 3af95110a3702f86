# Cordonbleu-RUDP link partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the planned 14,000 placed cells

[limits]
ir_drop_pct = 0.96             # 1.2% at 1.25 times full load, read at full load

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
# TopMetal2 is the top's layer: the partition draws none, so the kit's global TopMetal2 density rule
# cannot hold on its own GDS. Density of every layer, over the partitions too, is judged on the
# merged GDS of the top, whose limits keep density = true.
density = false

[power]
workload = "test=full_load"     # all links saturated with 64-byte payloads, scanner and NACK path busy
from_ns = "load_start_ns"       # full load is the saturated part of the run, between the FIGUREs that it prints
to_ns = "load_end_ns"

[[timing.clock]]
name = "core_clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "die_area_um2"          # the outline frozen at the RTL freeze: 1540.00 x 718.20 um at 53% utilization
max = 1106100
