# sfs_search global routing, repair and antennas

source flow/sfs_search/config.tcl
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/reports.tcl
source flow/common/clocks.tcl
source flow/common/checks.tcl

# Routes
# Without -allow_congestion the router stops on overflow, so a crowded layout never goes on to
# detailed routing.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD_DIR)/7_groute.congestion.rpt
estimate_parasitics -global_routing
report_stage 7_groute_start

# Repair
global_route -start_incremental
repair_design
# A base repairs setup here only where it fails. Before detailed routing the repair otherwise resizes
# cells on paths that met as well, which took about 1,700 um2 of the partition's utilization window.
if {![info exists setup_repair_failing_only] || [worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/7_groute.congestion.rpt

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
set antenna_count [check_antennas -report_file $::env(BUILD_DIR)/7_groute.antenna.rpt]
puts "antennas: $antenna_count nets left after repair at global route"

estimate_parasitics -global_routing
report_stage 7_groute
report_clock_trees 7_groute $corner_names $tree_clocks $crossing_clocks

# Guards
require_constrained 7_groute
require_supplies

save_stage 7_groute
