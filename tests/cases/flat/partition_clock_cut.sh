# Partition without its clock

# Tie u_partition_3's clock input low in a copy of the top netlist
sed "/^ *zfe_partition u_partition_3 /,/);\$/s/\.clk([^)]*)/.clk(1'b0)/" "$FLAT_TOP_NETLIST" > "$case_dir/zfe.v"
FLAT_TOP_NETLIST=$case_dir/zfe.v
FLAT_MODES=func
FLAT_CORNERS=slow
expect='no hold path timed inside u_partition_3'
