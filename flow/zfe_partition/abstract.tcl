# Partition abstract and timing views
source flow/zfe_partition/setup.tcl
set corner $::env(CORNER)
open_stage final $corner
set dir [stage_dir abstract]
file mkdir $dir

# Drop the input driving cells from the constraints, because the timing model
# would count the clock port's driver into every arc
set handle [open [stage_dir final]/$design.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set handle [open $dir/${design}_views.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $handle $line
  }
}
close $handle
set sdc_file $dir/${design}_views.sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [stage_dir final]/$design.spef

# Write one view a session, so that no corner borrows another's delays
write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib
puts "abstract: timing view $dir/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  puts "abstract: LEF $dir/$design.lef"
}
