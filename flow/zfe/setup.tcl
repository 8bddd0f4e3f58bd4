# Top setup
set design zfe
set build_dir build/zfe
set hard_blocks {zfe_partition}

# Flow constraints, in ps
set sdc_file constraints/zfe_flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
set ocv_derate 0.05

# Floorplan: channels on the 0.432 um grid of sites and M5 tracks, 0.27 um rows vertically
set partition_master zfe_partition
set edge_channel 11.664
set column_channel 11.664
set row_channel 11.88
set outer_channel 5.94
set core_margin 1.08
set partition_halo 1.08

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
