# Honeyeater-ZFE top
include = "signoff/zfe.limits.toml"
design = "designs/zfe.json"

[files]
synth = "build/zfe/synth/zfe.synth.v"
odb = "build/zfe/place/zfe.odb"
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

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
