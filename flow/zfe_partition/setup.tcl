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

# Clock tree, about 200 ps of insertion inside the partition
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gates_off_tree ICG*
set clock_gate_master ICGx4_ASAP7_75t_SL

# Repair margins in ps, hold with room for flat timing at the top
set setup_margin 5
set hold_margin 15

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
