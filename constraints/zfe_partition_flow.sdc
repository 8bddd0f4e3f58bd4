# Honeyeater-ZFE partition flow constraints

# Core clock
# scan_en stays free, so that placement and repair see the shift paths too.
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source [file join [file dirname [info script]] zfe_partition_ports.sdc]
