# Slow SRAM clock gate
# The clock target must fail here: the first SRAM's clock gate drives an
# extra 2 pF, which puts that SRAM's clock past the insertion and skew limits.
set gate [lindex [get_cells -filter "ref_name =~ ICG*" *] 0]
set gated_net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
set_load 2000 $gated_net
puts "case: [get_full_name $gated_net] from [get_full_name $gate] loaded with 2 pF"
