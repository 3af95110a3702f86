# Cordonbleu-RUDP top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 23200                  # twice the planned 11,600 placed cells of the top's own

[limits]
ir_drop_pct = 0.64             # 0.8% at 1.25 times full load, read at full load

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
workload = "test=full_load"     # all links saturated with 64-byte payloads, scanner and NACK path busy
from_ns = "load_start_ns"       # full load is the saturated part of the run, between the FIGUREs that it prints
to_ns = "load_end_ns"
# The chip grid's TopMetal2 taps, three north and two south on each rail, on the outline of 1736.64 x 3307.50 um.
# The chip team places the block on these, so they do not move.
sources.VDD = [["TopMetal2", 249.6, 3300.50], ["TopMetal2", 889.6, 3300.50], ["TopMetal2", 1401.6, 3300.50], ["TopMetal2", 377.6, 7.00], ["TopMetal2", 1273.6, 7.00]]
sources.VSS = [["TopMetal2", 313.6, 3300.50], ["TopMetal2", 953.6, 3300.50], ["TopMetal2", 1465.6, 3300.50], ["TopMetal2", 441.6, 7.00], ["TopMetal2", 1337.6, 7.00]]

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
name = "reg_clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "link*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "nack_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "host_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "cfg_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_host_busy_pct"   # FIGURE host_busy_pct, printed by the throughput run alone
min = 94.0

[[goal]]
figure = "bench_latency_max_cycles"   # FIGURE latency_max_cycles, printed by the latency run alone
max = 12

[[goal]]
figure = "die_area_um2"          # the outline frozen at the RTL freeze: 1736.64 x 3307.50 um at 54% utilization
max = 5744000
