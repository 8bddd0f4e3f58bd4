# Netlist for the scan shift simulation
set database $::env(NETLIST_DATABASE)
if {![file exists $database]} {
  puts "netlist: FAIL, no database $database"
  exit 1
}
read_db $database

# Apply a test case, a Tcl file that damages the database so that the simulation must fail
if {[info exists ::env(NETLIST_CASE)] && $::env(NETLIST_CASE) ne ""} {
  puts "netlist: applying $::env(NETLIST_CASE)"
  source $::env(NETLIST_CASE)
}

write_verilog $::env(NETLIST_OUT)
puts "netlist: [[ord::get_db_block] getName] written to $::env(NETLIST_OUT)"
