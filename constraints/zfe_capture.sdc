# Honeyeater-ZFE capture mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]

# Phase group clocks
# In capture the test clock controller's three gates all pass the clk pulse
# of counter state 0.
foreach group {a b c} {
  set gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_test_clock*u_gate_${group}*]
  create_generated_clock -name scan_clk_$group -source [get_ports clk] -edges {1 2 13} [get_pins -of_objects $gate -filter "direction == output"]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold test mode, and time scan_en
set_case_analysis 1 [get_ports test_mode]

# Time the test ports at 40% of the 4998 ps shift period
set test_clocks {scan_clk_a scan_clk_b scan_clk_c}
set test_budget [expr {0.4 * 6 * 833}]
source [file join [file dirname [info script]] zfe_ports.sdc]
