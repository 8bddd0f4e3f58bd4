# Parasitics of the routed database
source flow/$::env(DESIGN)/setup.tcl
read_db [stage_db droute]

# Extract in a session of its own, because extraction drops the router's
# patches from the database that it reads
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)
puts "extract: $::env(OUT)"
