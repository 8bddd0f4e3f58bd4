name,figure,value
zfe,bench_cue_cycles,1638
zfe,bench_lanes,5
zfe,cell_area_um2,4671.08
zfe,core_area_um2,122052
zfe,cue_lane_cycles,8190
zfe,die_area_um2,123634
zfe,excepted_endpoints,92
zfe,exceptions,10
zfe,hold_slack_ns,0.003904
zfe,max_delays_ns,0.833
zfe,multicycles,7
zfe,period_ns,0.833
zfe,power_mw,133.72
zfe,setup_slack_ns,-0.006515
zfe,synth_cells,25034
zfe,timed_endpoints,52944
zfe,wire_length_um,369057
zfe_partition,bench_cue_cycles,1638
zfe_partition,bench_lanes,5
zfe_partition,cell_area_um2,3199.81
zfe_partition,core_area_um2,16325.9
zfe_partition,die_area_um2,16884.8
zfe_partition,excepted_endpoints,0
zfe_partition,exceptions,2
zfe_partition,hold_slack_ns,0.005276
zfe_partition,period_ns,0.833
zfe_partition,power_mw,20.2939
zfe_partition,setup_slack_ns,0.009104
zfe_partition,synth_cells,24930
zfe_partition,timed_endpoints,13537
zfe_partition,wire_length_um,168350
