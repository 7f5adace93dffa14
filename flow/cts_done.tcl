# Port budgets after the tree
# The constraints are read again once the tree is built, so that port delays
# count from the mean clock arrival, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_timing_helper
detailed_placement
