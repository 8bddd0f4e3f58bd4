# Honeyeater-ZFE flow constraints

# Core clock
# test_mode and scan_en stay free, because an ICG whose enable is held at 1
# passes no edge in OpenSTA and would leave the registers behind it untimed.
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Time the test ports as the functional mode does, at half the period on
# clk, which is tighter than the shift mode's 40% of 4998 ps. With the shift
# figure alone the flow left scan port paths 553 ps short in functional mode
# (run t6).
set test_clocks {clk clk clk}
set test_budget [expr {0.5 * 833}]
source [file join [file dirname [info script]] zfe_ports.sdc]

# test_mode is static and held by case analysis in every sign-off mode, so
# repair need not speed up its wide fanout here.
set_false_path -from [get_ports test_mode]
