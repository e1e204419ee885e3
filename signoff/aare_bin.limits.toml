# Aare-BIN top level, as the specification sets it
kind = "block"
kit = "asap7"
cells = 20000        # twice the estimate of 10,000 own cells

[limits]
ir_drop_pct = 2.0    # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Segment input, from the abutting flattener
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Headers, to the list memory across a channel
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# List-write channels 0 to 3
[[timing.port]]
name = "lw*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Reset and scan pins beside the register port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Every pin during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Sustained binning rate on the workload, as a share of the peak
[[goal]]
figure = "bench_bin_efficiency_pct"
min = 75

# Outline at RTL freeze: 163.296 x 408.24 um, 2.5 times as high as wide, from the partitions at 54% utilization and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 66664
