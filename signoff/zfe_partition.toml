# Honeyeater-ZFE partition
include = "signoff/zfe_partition.limits.toml"
design = "designs/zfe_partition.json"

# Workload of the power and drop analysis: back-to-back cues, or continuous
# shift with -D workload=test=shift -D power_mode=shift
[vars]
workload = "test=workload"
power_mode = "func"

[power]
mode = "$power_mode"
workload = "$workload"

[files]
synth = "build/zfe_partition/synth/zfe_partition.synth.v"
odb = "build/zfe_partition/final/zfe_partition.odb"
gds = "build/zfe_partition/final/zfe_partition.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/zfe_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfe_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zfe_partition_capture.sdc"]

# Port budgets from the top
# Each port meets a top register across the central channel, which takes 40%
# of the period on either side.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Cube memory banks
[[macro]]
name = "fakeram_256x64"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
