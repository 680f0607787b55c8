#------------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then timing repair
#------------------------------------------------------------------------------
# The port delays count from the mean register arrival, which exists only once
# the tree is built, so the level's SDC is read again here and the repair
# that the flow skips after the tree runs on it.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PROJECT_ROOT)/flow/common/port_buffers.tcl
buffer_bare_inputs
keep_port_nets
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
