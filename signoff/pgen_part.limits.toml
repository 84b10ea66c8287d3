# pgen_part: the partition's limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 44000                      # twice the planned 22,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]                            # while the vectors stream, as the bench's workload measures them
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "vclk"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "vclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at the 62% starting utilization of the release 2.0 RTL: 880 um wide,
# at most about 1,407 um tall
[[goal]]
figure = "die_area_um2"
max = 1.24e6
