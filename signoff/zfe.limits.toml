# Honeyeater-ZFE top: the specification's limits

kind = "block"
kit = "asap7"

# Twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# Static drop share of the top at the workload's own power (2.5% at 1.25 times)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Test clocks of the three phase groups, divided from clk by six
[[timing.clock]]
name = ["scan_clk_a", "scan_clk_b", "scan_clk_c"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

# Scan ports get 40% of the shift period against their phase clock
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Cube stream from the adjoining range FFT
[[timing.port]]
name = "cube_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Cue stream
[[timing.port]]
name = "cue_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Detections to the tracker's DMA across the die
[[timing.port]]
name = "det_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port, the clock among them
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: a cue takes 8,192/LANES cycles in steady state
[[goal]]
figure = "cue_lane_cycles"
value = "bench_cue_cycles * bench_lanes"
max = 8192

# Outline fixed at RTL freeze: six partitions at 53% starting utilization
# with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 125000
