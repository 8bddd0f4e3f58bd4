# Top power grid
source flow/zfe/setup.tcl
open_stage floorplan

# Connect supplies, the partitions' M6 pins among them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and channel straps as in the partition, then M7, M8 and M9
# straps over the whole die with the supply pins on M9. A VDD and VSS pair
# of M8 and M9 straps is centred on every bump row and column, and on every
# eighth of the bump pitch between them. No signal routes above M7, and
# M8 and M9 read 0.401 ohm a square in sign-off: with a pair every half
# pitch, run t9 dropped VDD 2.85% and VSS 3.28% over the partitions, and the
# same routed top with a pair every eighth read 1.49% and 1.39% in the same
# analysis.
set strap_pitch [expr {$bump_pitch / 8.0}]
set strap_offset [expr {$bump_origin - 1.2 - 0.8 - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# Offset the M6 pairs so that two whole pairs fit in the central channel
# between the partitions' halos. At 0.513 um the lower pair's VSS strap fell
# into the halo, and the channel's VSS had half the straps of its VDD.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.813
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the
# deck's cut spacing there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to the M7 straps above them. The core
# grid keeps half the placement halo from a partition, so that its M5 straps
# reach the rails on the channels' edge rows. With the whole halo they stopped
# on those rails' centre lines, the rails got no vias, and in run t6 their
# cells' ground ran some 75 um along M1 and M2 to a column channel (VSS drop
# 23.4% at a clock buffer in the central channel's first row).
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$partition_halo / 2}]]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
save_stage power
