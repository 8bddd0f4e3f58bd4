# Honeyeater-ZFE partition: the specification's limits

kind = "block"
kit = "asap7"

# Twice the planned 24,000 cells of one partition
cells = 48000

[limits]
# Static drop share of the partition at the workload's own power (0.5% at 1.25 times)
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The partition clock carries its phase group's 200 MHz test clock in shift and capture
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

# Outline fixed at RTL freeze: the core sized for the 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17100
