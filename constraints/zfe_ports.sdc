# Honeyeater-ZFE top ports and derates

# Derate cells and nets for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Cube stream from the range FFT
set_input_delay {*}$core -max 330 [get_ports {cube_tdata* cube_tdest* cube_tuser* cube_tlast cube_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {cube_tdata* cube_tdest* cube_tuser* cube_tlast cube_tvalid}]
set_output_delay {*}$core -max 330 [get_ports cube_tready]
set_output_delay {*}$core -min 0 [get_ports cube_tready]

# Cue stream
set_input_delay {*}$core -max 375 [get_ports {cue_tdata* cue_tlast cue_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {cue_tdata* cue_tlast cue_tvalid}]
set_output_delay {*}$core -max 375 [get_ports cue_tready]
set_output_delay {*}$core -min 0 [get_ports cue_tready]

# Detection stream to the tracker
set_input_delay {*}$core -max 450 [get_ports det_tready]
set_input_delay {*}$core -min 0 [get_ports det_tready]
set_output_delay {*}$core -max 450 [get_ports {det_tdata* det_tlast det_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {det_tdata* det_tlast det_tvalid}]

# Frame marker for the tester
set_output_delay {*}$core -max [expr {0.5 * [get_property [get_clocks clk] period]}] [get_ports scan_frame]
set_output_delay {*}$core -min 0 [get_ports scan_frame]

# Reset pin
# rst_n only clears the synchronizer, whose release is taken on clk, so its
# wire is bounded to one period and has no hold requirement.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Test controls
set outside [at_mean_arrival [lindex $test_clocks 0]]
set_input_delay {*}$outside -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]

# scan_en is sampled only at the edge that ends counter state 3, four clk
# cycles after the group A edge from which the tester drives it. Setup
# therefore gets four cycles, and hold stays at the launch edge. The testbench
# asserts that the sampling register changes only at that edge.
set sampler [get_cells -hierarchical *u_test_clock*scan_en_sampled*]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to $sampler
set_multicycle_path -hold 3 -from [get_ports scan_en] -to $sampler

# Scan ports against their phase group
# Partition p uses chains 8p to 8p+7 in group p mod 3, and the top's chains
# follow in equal thirds for groups A, B and C.
set scan_ports [llength [get_ports scan_in*]]
set top_chains [expr {$scan_ports - 48}]
for {set bit 0} {$bit < $scan_ports} {incr bit} {
  if {$bit < 48} {
    set group [expr {($bit / 8) % 3}]
  } else {
    set group [expr {3 * ($bit - 48) / $top_chains}]
  }
  lappend scan_in($group) [get_ports "scan_in\[$bit\]"]
  lappend scan_out($group) [get_ports "scan_out\[$bit\]"]
}
foreach group {0 1 2} {
  set outside [at_mean_arrival [lindex $test_clocks $group]]
  set_input_delay {*}$outside -max $test_budget $scan_in($group)
  set_input_delay {*}$outside -min 0 $scan_in($group)
  set_output_delay {*}$outside -max $test_budget $scan_out($group)
  set_output_delay {*}$outside -min 0 $scan_out($group)
}
