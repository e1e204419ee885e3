# compactor partition, as the specification sets it
kind = "block"
kit = "asap7"
cells = 38000        # twice the estimate of 19,000

[limits]
ir_drop_pct = 1.0    # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Memory power estimates for analysis
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 153.216 x 66.42 um, from the partition utilization of 54%
[[goal]]
figure = "die_area_um2"
max = 10177
