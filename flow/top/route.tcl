# Fill and detailed routing of firenzo_sfs

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source flow/common/reports.tcl
source flow/common/checks.tcl

# Fill
# The release places plain fill cells only. A base lists decap cells first, and keeps plain fill
# beside its spares.
if {![info exists fill_cells]} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
filler_placement $fill_cells
if {[info exists decap_fill]} {
  source flow/common/spares.tcl
  plain_fill_beside_spares $decap_fill
}
global_connect
check_placement

# Routes
set route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
detailed_route {*}$route_args

# Hold after extraction
set hold_margin 0.1
repair_routed_hold [platform_file rcx_patterns.rules] $hold_margin $route_args
if {[info exists decap_fill]} {
  plain_fill_beside_spares $decap_fill
  global_connect
}

# Checks
set wiring_faults [check_routed $::env(BUILD_DIR)/route.drc.rpt]
set drc_count [router_violations $::env(BUILD_DIR)/route.drc.rpt]
set antenna_count [check_antennas -report_file $::env(BUILD_DIR)/route.antenna.rpt]
puts "route: $drc_count router violations, $antenna_count antenna nets, $wiring_faults wiring faults"
if {$drc_count || $antenna_count || $wiring_faults} {
  error "route: the routed design is not clean"
}

# Guards
# Extraction would drop the router's patches, so the check of the constraints reads the global routes
estimate_parasitics -global_routing
require_timed route
require_supplies
require_grid

save_top_stage route
