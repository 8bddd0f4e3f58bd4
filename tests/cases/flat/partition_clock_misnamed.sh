# Partitions' clocks left running while the constraints are read

# Name the partitions' reset input as their clock input, so that the check
# stops the reset instead of the clock and the partitions' registers count
# in the mean arrival from which the port budgets are placed
export FLAT_PARTITION_CLOCK=rst_n
FLAT_MODES=func
FLAT_CORNERS=slow
expect='inside a partition'
