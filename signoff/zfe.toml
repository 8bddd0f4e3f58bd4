# Honeyeater-ZFE top
include = ["signoff/zfe.limits.toml", "signoff/zfe.power.toml"]
design = "designs/zfe.json"
patience = 3

# Workload of the power and drop analysis: back-to-back cues, or continuous
# shift with -D workload=test=shift -D power_mode=shift
[vars]
workload = "test=workload"
power_mode = "func"

[files]
synth = "build/zfe/synth/zfe.synth.v"
odb = "build/zfe/final/zfe.odb"
gds = "build/zfe/final/zfe.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/zfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zfe_capture.sdc"]

# Hardened partition and its memories
[[macro]]
name = "zfe_partition"
lef = "build/zfe_partition/abstract/zfe_partition.lef"
gds = "build/zfe_partition/final/zfe_partition.gds"
lib = { slow = "build/zfe_partition/abstract/zfe_partition_slow.lib", typical = "build/zfe_partition/abstract/zfe_partition_typical.lib", fast = "build/zfe_partition/abstract/zfe_partition_fast.lib" }

[[macro]]
name = "fakeram_256x64"

# Bump feed points, generated from the routed top
[[rebuilt]]
committed = "signoff/zfe.power.toml"
built = "build/zfe/final/zfe.power.toml"

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and the partitions' scan inputs, tied low in the RTL, are joined to the scan_in ports then"

# Asynchronous reset into its two-flop synchronizer (interface, section Reset)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["sync_rst_n_reg", "u_reset.u_sync.meta_rst_n_reg"]
reason = "rst_n asserts asynchronously and is released on clk by the two-flop reset synchronizer"

# Scan inputs in functional mode, where the mode's constraints cut setup from
# scan_in and the check therefore takes scan_in as asynchronous (run t11)
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_partition_*.scan_in"]
modes = ["func"]
reason = "with test_mode at 0 the test clock controller holds every scan enable at 0 (asserted by its testbench), so no register takes scan_in in functional mode; the shift and capture modes time scan_in on the scan clocks"
