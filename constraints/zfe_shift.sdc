# Honeyeater-ZFE shift mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]

# Phase group clocks
# The test clock controller's gates pass one clk pulse in six, group A in
# counter state 0, B in state 1 and C in state 2.
foreach group {a b c} edges {{1 2 13} {3 4 15} {5 6 17}} {
  set gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_test_clock*u_gate_${group}*]
  create_generated_clock -name scan_clk_$group -source [get_ports clk] -edges $edges [get_pins -of_objects $gate -filter "direction == output"]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold test mode and shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Time the test ports at 40% of the 4998 ps shift period
set test_clocks {scan_clk_a scan_clk_b scan_clk_c}
set test_budget [expr {0.4 * 6 * 833}]
source [file join [file dirname [info script]] zfe_ports.sdc]
