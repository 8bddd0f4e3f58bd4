# Honeyeater-ZFE partition ports and derates

# Derate cells and nets for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive and load the ports
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# Budget the ports from the top
# Every port meets a top register across the central channel. The top's
# clock-to-output and the channel wire take 40% of the period ahead of an
# input, and the wire and the top register's setup take 40% after an output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan ports meet the chip's test pins on the top's south edge, so the top's
# own port budget of half the period and its wire across a partition row
# come ahead of an input and after an output.
set scan_budget [expr {0.7 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
