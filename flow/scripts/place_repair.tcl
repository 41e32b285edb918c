# setup repair before the tree
# Hold waits for the tree, where the macro clocks are fed early.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
