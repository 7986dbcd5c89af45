# sfs_search fill and detailed routing

source flow/sfs_search/config.tcl
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

# Fill
# The release places plain fill cells only. A base lists decap cells first, and keeps plain fill
# beside its spares.
filler_placement $fill_cells
if {[info exists decap_fill]} {
  source flow/common/spares.tcl
  plain_fill_beside_spares $decap_fill
}
global_connect
check_placement -verbose

# Routes
set route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
detailed_route {*}$route_args

# Hold after extraction
# Scan inputs into crossing registers lose most of their hold margin between the global and the
# extracted routes. The routed repair pads them again, refills the rows and routes what it changed.
repair_routed_hold $::env(PLATFORM_DIR)/rcx_patterns.rules $hold_margin $route_args
if {[info exists decap_fill]} {
  plain_fill_beside_spares $decap_fill
  global_connect
}

# Checks
set wiring_faults [check_routed $::env(BUILD_DIR)/8_route.drc.rpt]
set drc_count [router_violations $::env(BUILD_DIR)/8_route.drc.rpt]
set antenna_count [check_antennas -report_file $::env(BUILD_DIR)/8_route.antenna.rpt]
puts "route: $drc_count router violations, $antenna_count antenna nets, $wiring_faults wiring faults"
if {$drc_count || $antenna_count || $wiring_faults} {
  error "8_route: the routed design is not clean"
}

# Guards
# The check of the constraints needs parasitics of some kind, and extraction would drop the router's
# patches, so it reads the global routes
estimate_parasitics -global_routing
require_constrained 8_route
require_supplies
require_grid

save_stage 8_route
