# ECO delay buffers over the limit
# The hold buffer target must fail here: buffers named as the top's ECO names
# its delay buffers take a tenth of the cell area.
set buffer_names {eco_delay_ eco_delay_shift_}
source [file join [file dirname [info script]] hold_buffers_excess.tcl]
