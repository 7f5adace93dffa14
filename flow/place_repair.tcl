# Setup repair on placement wires
# Hold waits for the clock tree, whose skew it depends on.
estimate_parasitics -placement
repair_timing_helper -setup
