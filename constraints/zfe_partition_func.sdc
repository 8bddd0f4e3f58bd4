# Honeyeater-ZFE partition functional mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive the clock port
# The flow's file leaves the clock undriven, because write_timing_model would
# count this cell into every arc of the partition's views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

source [file join [file dirname [info script]] zfe_partition_ports.sdc]
