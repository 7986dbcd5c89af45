# Final database of firenzo_sfs and timing on extracted parasitics

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source flow/common/reports.tcl
source flow/common/clocks.tcl

# Sign-off reads these; extraction would drop the router's patches, so they are written first
save_top_stage final

extract_routed [platform_file rcx_patterns.rules]
set corner_names {slow fast}
set tree_clocks {clk_fast clk_half clk_quarter clk_ring}
set crossing_clocks {clk_fast clk_half clk_half clk_fast clk_fast clk_quarter clk_quarter clk_fast}
report_stage final
report_clock_trees final $corner_names $tree_clocks $crossing_clocks
report_partition_clocks final $corner_names
report_domain_skew final $corner_names
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD_DIR)/final.limits.rpt
puts [exec cat $::env(BUILD_DIR)/final.limits.rpt]
