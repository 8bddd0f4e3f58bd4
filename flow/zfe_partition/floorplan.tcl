# Partition floorplan
source flow/zfe_partition/setup.tcl

# Read the netlist
read_platform_lefs
read_platform_libs slow
read_verilog $build_dir/synth/$design.synth.v
link_design $design
read_flow_constraints

# Size the core for the starting utilization, scan flops and SRAMs counted
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set srams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]}
}]]
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set cell_area [scan_cell_area]
set macro_area [expr {[llength $srams] * $sram_width * $sram_height}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
puts "floorplan: cells [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2, core [format %.1f $core_area] um2"

# Keep the core on the SRAM track grid so mirrored and plain macros both land on sites and tracks
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set core_height [snap_up [expr {sqrt($core_area / $aspect_ratio)}] 2.16]
set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_platform_tracks
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

# Place the SRAMs as four facing pairs in a 2 x 2 block against the north edge.
# The west macro of a pair is mirrored so that both pin edges face the pin channel.
set pair_width [expr {2 * $sram_width + $pin_channel}]
set block_width [expr {2 * $pair_width + 2 * $sram_halo}]
set block_height [expr {2 * $sram_height + 2 * $sram_halo}]
set block_x [snap_up [expr {$core_margin + ($core_width - $block_width) / 2}] 0.108]
set block_top [expr {$die_height - $core_margin - $sram_halo}]
set upper_y [expr {floor(($block_top - $sram_height) / 2.16) * 2.16}]
set lower_y [expr {$upper_y - $sram_height - 2 * $sram_halo}]
set lower_y [expr {floor($lower_y / 2.16) * 2.16}]
set slots {}
foreach y [list $upper_y $lower_y] {
  foreach pair {0 1} {
    set west_x [snap_up [expr {$block_x + $pair * ($pair_width + 2 * $sram_halo)}] 0.108]
    set east_x [snap_up [expr {$west_x + $sram_width + $pin_channel}] 0.108]
    lappend slots [list $west_x $y MY] [list $east_x $y R0]
  }
}
foreach name $srams slot $slots {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "floorplan: $name at [format %.3f $x] [format %.3f $y] $orient"
}

# Cut the rows around the SRAM halos and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Order the ports along the south edge with the data flow: cube and cue from
# the west, then clock, reset and scan, then results to the east
set pin_order {}
foreach pattern {cube_tvalid cube_channel cube_chirp* cube_group* cube_tdata* cube_tready
                 cue_valid cue_window* cue_zoom_start* cue_zoom_step* cue_ready
                 rst_n clk scan_en scan_in* scan_out*
                 res_valid res_gate* res_bin* res_data*} {
  lappend pin_order {*}[port_names $pattern]
}
set all_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[llength $pin_order] != [llength $all_ports]} {
  utl::error FLW 20 "pin order holds [llength $pin_order] of [llength $all_ports] ports"
}
set pin_margin 6.0
set pin_pitch [expr {floor(($die_width - 2 * $pin_margin) / ([llength $pin_order] - 1) / 0.048) * 0.048}]
set pin_x [expr {floor(($die_width - $pin_pitch * ([llength $pin_order] - 1)) / 2 / 0.048) * 0.048 + 0.012}]
foreach pin $pin_order {
  place_pin -pin_name $pin -layer M5 -location [list $pin_x 0.25] -pin_size {0.024 0.5} -force_to_die_boundary -placed_status
  set pin_x [expr {$pin_x + $pin_pitch}]
}
puts "floorplan: [llength $pin_order] pins on the south edge, M5, [format %.3f $pin_pitch] um apart"

# Swap flops for scan flops, enabled from the scan_en port
swap_scan_flops [[ord::get_db_block] findNet scan_en] {}

save_stage floorplan
