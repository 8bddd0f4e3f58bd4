# Honeyeater-ZFE functional mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the test controls off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Time the test ports on clk at half the period
set test_clocks {clk clk clk}
set test_budget [expr {0.5 * 833}]
source [file join [file dirname [info script]] zfe_ports.sdc]
