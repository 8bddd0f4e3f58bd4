# Honeyeater-ZFE synthesis
yosys -import
package require json

set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out

# Read the design description
set design_file designs/$design.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_file $::env(DESIGN_JSON)
}
set handle [open $design_file]
set description [json::json2dict [read $handle]]
close $handle
set top [dict get $description top]
set sources [dict get $description files]
puts "synth: $design from $design_file, [llength $sources] source files"

# Collect the slow corner libraries
# LVT comes first and gives the flops and ties, and ABC chooses among all three.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list {LVT RVT SLVT}
set libs {}
foreach vt $vt_list {
  lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*]]
}
set primary_tag [string map {VT {}} [lindex $vt_list 0]]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Keep out the stock exclusions and every flop but DFFHQNx1, whose scan twin is SDFHx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs $lib_dir/fakeram_256x64.lib

# Read the RTL
set slang_args [list --top $top --ignore-assertions -j 4]
if {$top eq "zfe"} {
  # The partition is hardened on its own and placed as a macro
  lappend slang_args --blackboxed-module zfe_partition
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# Drop the genvars that the frontend leaves on the black box as parameters
if {$top eq "zfe"} {
  set dumped [tee -q -s result.string dump t:zfe_partition]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
    setparam -unset $name t:zfe_partition
  }
}

# Keep every lane's copy of the round's first mark. Merged into one register,
# it drives all five lanes' accumulators and was the partition's longest path.
if {$top eq "zfe_partition"} {
  select -set first_marks w:*u_lane.product_first %ci1 t:\$dff %i
  if {[llength [tee -q -s result.string select -list @first_marks]] == 0} {
    error "synth: no register of the lanes' first mark found"
  }
  setattr -set keep 1 @first_marks
}

# Keep the issue window's first three stages apart from the broadcast
# stages that hold the same bits. Merged into them, they left the sign-off's
# comparison with the RTL unable to pair the top's register copies, while
# every other merged copy pairs. Split them into bits first, because wreduce
# merges the equal bits of a vector even when it is marked keep.
if {$top eq "zfe"} {
  select -set window t:\$dff n:*u_cue_issue.travel n:*u_cue_issue.first_valid n:*u_cue_issue.middle_valid %u %u %i
  setattr -set keep 1 @window
  simplemap @window
  set kept [llength [tee -q -s result.string select -list t:\$_DFF_* a:keep %i]]
  if {$kept != 8} {
    error "synth: $kept bits of the issue window found, 8 expected"
  }
}

# Run generic synthesis without the stock adder map
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops and logic at the slow corner
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/$design.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D 833
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# Check and write the netlist
tee -o $out/$design.synth.check.txt check -mapped -assert
write_verilog -noattr -noexpr -nohex -nodec $out/$design.synth.v
tee -q -o $out/$design.synth.stat.txt stat {*}$lib_args

# Count cells, flops, area and Vt share
set counts [dict create cells 0 flops 0 buffers 0 ties 0 macros 0 L 0 R 0 SL 0]
set handle [open $out/$design.synth.stat.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count cell vt]} {
    dict incr counts cells $count
    dict incr counts $vt $count
    if {[regexp {^(DFF|SDF)} $cell]} {
      dict incr counts flops $count
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      dict incr counts buffers $count
    } elseif {[regexp {^TIE} $cell]} {
      dict incr counts ties $count
    }
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+(fakeram\w*|zfe_partition)$} $line -> count cell]} {
    dict incr counts macros $count
  }
  regexp {Chip area for module .*: ([\d.]+)} $line -> area
}
close $handle
set total [dict get $counts cells]
set handle [open $out/$design.synth.summary.txt w]
puts $handle "design $design"
puts $handle "cells $total"
puts $handle "logic_cells [expr {$total - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $handle "flops [dict get $counts flops]"
puts $handle "macros [dict get $counts macros]"
puts $handle "cell_area_um2 [format %.1f $area]"
foreach vt {L R SL} {
  puts $handle "share_${vt}VT_pct [format %.1f [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]"
}
close $handle
puts "synth: [string map {\n {, }} [string trim [exec cat $out/$design.synth.summary.txt]]]"
