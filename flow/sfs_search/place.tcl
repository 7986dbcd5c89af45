# sfs_search repair and detailed placement

source flow/sfs_search/config.tcl
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

# Timing as placed
estimate_parasitics -placement
report_stage 5_place_start

# Port buffers
# Every port that switches gets a buffer of its own, which the later repairs keep, so that no port
# meets logic or a register pin directly.
keep_port_buffers
buffer_ports

# Repair
# Only setup is repaired here. Hold needs the clock tree, and the memories' large hold times would
# otherwise draw delay cells that the tree makes useless.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place

# Guards
require_constrained 5_place
require_legal_macros
require_supplies
require_grid

save_stage 5_place

# Congestion estimate
# A global route of the placed design gives its overflow. It comes after the database is saved.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(BUILD_DIR)/5_place.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_place_routed
