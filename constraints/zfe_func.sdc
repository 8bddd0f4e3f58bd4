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

# Scan inputs
# The synthesized netlist has no chains yet, so the cut below is made only
# once scan_in drives a load.
set scan_loads [get_pins -quiet -of_objects [get_nets scan_in*]]
if {[llength $scan_loads]} {
  # Cut setup from scan_in. With test_mode at 0 the controller's scan enable
  # (shift_applied AND test_mode) holds SE at 0 on every scan flop and bank
  # gate, so SI is never taken, but the ASAP7 scan flop checks SI whatever SE
  # is. Hold stays checked. The test clock controller's testbench asserts the
  # enable.
  set_false_path -setup -from [get_ports scan_in*]
}
