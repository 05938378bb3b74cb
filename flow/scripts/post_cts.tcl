# Port budgets against the built tree, then timing repair
# The flow SDC is read again once the tree exists, so at_mean_arrival can give each port delay its
# reference pin; the stock repair after the tree ran against the ideal clock and is skipped.
set ::clock_tree_built 1
log_cmd source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
