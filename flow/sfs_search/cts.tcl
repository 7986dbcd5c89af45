# sfs_search clock trees and timing repair

source flow/sfs_search/config.tcl
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/reports.tcl
source flow/common/clocks.tcl
source flow/common/checks.tcl

estimate_parasitics -placement

# Trees
build_clock_trees $tree_cluster_size $tree_max_skew $tree_max_slew
foreach clock $tree_clocks {
  buffer_bare_clock $clock $tree_buffer
}

# Port budgets follow the tree
set clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage 6_cts_tree
report_clock_trees 6_cts_tree $corner_names $tree_clocks $crossing_clocks

# Repair
# Setup is judged at the slow corner and hold at the fast one. The memories' input hold grows with
# the clock slew at the macro, so hold gets a margin that covers the routed clock.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_clock_trees 6_cts $corner_names $tree_clocks $crossing_clocks

# Guards
require_constrained 6_cts
require_supplies

save_stage 6_cts
