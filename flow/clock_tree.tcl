# CONSTRAINTS AFTER THE TREE
# With the tree built, the port budgets are counted again from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CFU_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
