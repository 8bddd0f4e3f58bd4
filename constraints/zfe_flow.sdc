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

# Scan inputs
# In sign-off, the functional mode cuts setup from scan_in (its constraints
# give the reason), and the shift mode times scan_in on the scan clocks,
# which pulse once in six clk cycles, with 40% of the 4998 ps shift period
# as the input delay. The half period above bound only in the flow, where run
# t11's repair after global route met the scan port spans at -457 ps and
# spent its effort on them. The flow therefore times setup from scan_in as
# the shift mode does: six cycles, less the shift mode's input delay. Hold
# stays at the launch edge. As in the functional mode, this is done only once
# scan_in drives a load.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
  set_input_delay {*}$outside -max [expr {0.4 * 6 * 833}] [get_ports scan_in*]
  set_multicycle_path -setup 6 -from [get_ports scan_in*]
  set_multicycle_path -hold 5 -from [get_ports scan_in*]
}
