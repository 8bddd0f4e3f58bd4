# Top netlist without one partition

# Drop u_partition_4 from a copy of the top netlist
sed '/^ *zfe_partition u_partition_4 /,/);$/d' "$FLAT_TOP_NETLIST" > "$case_dir/zfe.v"
FLAT_TOP_NETLIST=$case_dir/zfe.v
FLAT_MODES=func
FLAT_CORNERS=slow
expect='partition instance u_partition_4 is missing'
