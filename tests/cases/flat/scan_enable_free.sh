# Partition scan enable left free in func

# Feed u_partition_2's scan_en from rst_n in a copy of the top netlist
sed '/^ *zfe_partition u_partition_2 /,/);$/s/\.scan_en([^)]*)/.scan_en(rst_n)/' "$FLAT_TOP_NETLIST" > "$case_dir/zfe.v"
FLAT_TOP_NETLIST=$case_dir/zfe.v
FLAT_MODES=func
FLAT_CORNERS=slow
expect='scan enable pins not held at 0'
