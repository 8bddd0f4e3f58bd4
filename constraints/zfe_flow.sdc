# Honeyeater-ZFE flow constraints

# Core clock
# test_mode and scan_en stay free, because an ICG whose enable is held at 1
# passes no edge in OpenSTA and would leave the registers behind it untimed.
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Give the test ports the 60% of the 4998 ps shift period that the shift
# mode leaves inside the block. On clk this is a negative outside delay.
set test_clocks {clk clk clk}
set test_budget [expr {833 - 0.6 * 6 * 833}]
source [file join [file dirname [info script]] zfe_ports.sdc]

# test_mode is static and held by case analysis in every sign-off mode, so
# repair need not speed up its wide fanout here.
set_false_path -from [get_ports test_mode]
