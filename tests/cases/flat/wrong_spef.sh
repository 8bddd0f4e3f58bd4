# Parasitics of the wrong block

# Give the top's SPEF in place of the partition's
FLAT_PARTITION_SPEF_SLOW=$FLAT_TOP_SPEF_SLOW
FLAT_MODES=func
FLAT_CORNERS=slow
expect="SPEF \S+ is of 'zfe', not zfe_partition"
