# Partition power grid
source flow/zfe_partition/setup.tcl
open_stage floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, and straps on M5 and M6 with the block pins on M6.
# M5 straps every 2.7 um keep the rails short, because the first grid, with
# 5.4 um, dropped 0.50% against the partition's share of 0.4%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the M4 supply pins of the SRAMs to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
save_stage power
