# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers, and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(HME_FUNC_SDC)

# Enter the macro stacks' pockets at their mouths
source $::env(HME_ROOT)/flow/clock_pockets.tcl
enter_clock_pockets

# Hold the tree's buffers to the fanout limit
source $::env(HME_ROOT)/flow/clock_fanout.tcl
split_clock_fanout 8
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
