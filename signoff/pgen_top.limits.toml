# pgen_top: the top level's limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 54000                      # twice the planned 27,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; each partition takes the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]                            # while the vectors stream, as the bench's workload measures them
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[timing]
max_delay_ns = 8.0                 # hclk and vclk crossings

# Clocks

[[timing.clock]]
name = "vclk"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "vclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# South edge

[[timing.port]]
name = "fmt_*"
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 3.2]
load_ff = 20

[[timing.port]]
name = "cmp_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"

# North edge

[[timing.port]]
name = ["vclk", "hclk"]
modes = ["func", "mbist", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["ahb_*", "irq", "scan_*", "mbist_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Bench figures

[[goal]]
figure = "bench_mvectors_per_s"
min = 250.0

[[goal]]
figure = "bench_fail_return_cycles"
max = 6

# Outline: the four partitions, the south port buffer strip and
# the top's region at the 62% starting utilization of the release 2.0 RTL,
# 3,600 um wide and at most about 1,830 um tall
[[goal]]
figure = "die_area_um2"
max = 6.6e6
