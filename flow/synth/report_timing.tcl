# Synthesized netlist timing at the slow corner
set design $::env(DESIGN)
set out $::env(OUT)
set sdc constraints/${design}_flow.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}

# Read the slow corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Link the netlist and read the constraints
read_verilog $out/$design.synth.v
link_design $design
read_sdc $sdc
puts "timing: $design with $sdc, no wire load"

# Report the worst paths
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/$design.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$design.hold.txt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
