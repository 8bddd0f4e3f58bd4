# Partition setup
set design zfe_partition
set build_dir build/zfe_partition
set hard_blocks {}

# Flow constraints, in ps
set sdc_file constraints/zfe_partition_flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
set ocv_derate 0.05

# Floorplan
set target_utilization 0.53
set aspect_ratio [expr {146.0 / 121.0}]
set core_margin 1.08
set sram_master fakeram_256x64
set sram_halo 2.0
set pin_channel 8.0

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
