# sfs_search final database and timing on extracted parasitics

source flow/sfs_search/config.tcl
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/reports.tcl
source flow/common/clocks.tcl

# Sign-off reads these; extraction would drop the router's patches, so they are written first
save_stage final

extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 9_final
report_clock_trees 9_final $corner_names $tree_clocks $crossing_clocks
report_clock_skew -digits 3 > $::env(BUILD_DIR)/9_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/9_final.limits.rpt
puts [exec cat $::env(BUILD_DIR)/9_final.limits.rpt]
