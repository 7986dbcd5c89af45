# Placement of the top around its fixed partitions and memories

source $::env(TOP_SETTINGS)
source [file join [file dirname [info script]] common.tcl]
source flow/common/scan.tcl
source tools/layout_hooks.tcl

read_design_views
read_db $::env(RESULTS)/grid.odb
read_sdc $::env(TOP_SDC)
set_max_transition $flow_max_slew [current_design]
source [platform_file setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Global placement
global_placement -density $place_density -pad_left 1 -pad_right 1

# Scan chains by location
set handle [open $::env(SYNCHRONIZERS)]
set synchronizers [split [string trim [read $handle]] "\n"]
close $handle
set scan_clock_sources $scan_clock_order

# Spare groups
# A base puts its groups on a grid over the band, clear of the partitions' pin strip
if {[info exists ::env(SPARES)]} {
  source flow/common/spares.tcl
  set core [[ord::get_db_block] getCoreArea]
  set band_top [tcl::mathfunc::min {*}[lmap inst [instances_of $partition_master] { [$inst getBBox] yMin }]]
  set region [list [expr {[um [$core xMin]] + $spare_keep_out}] [expr {[um [$core yMin]] + $spare_keep_out}] \
    [expr {[um [$core xMax]] - $spare_keep_out}] [expr {[um $band_top] - $partition_halo - $spare_keep_out}]]
  set spare_groups [place_spare_groups $region $spare_columns $spare_rows $scan_clock_order {}]

  # The strip north of the partition row holds registers too, so it gets a row of groups of its own
  set row_top [tcl::mathfunc::max {*}[lmap inst [instances_of $partition_master] { [$inst getBBox] yMax }]]
  set north [list [lindex $region 0] [um $row_top] [lindex $region 2] [um [$core yMax]]]
  lappend spare_groups {*}[place_spare_groups $north $spare_columns 1 $scan_clock_order {} $spare_rows]
  write_spare_list $spare_groups $::env(RESULTS)/spares.txt $spare_clock_names
}
scan_stitch $scan_chains $scan_clock_order "scan_in\[%d\]" "scan_out\[%d\]" $synchronizers \
  $scan_band $lockup_latch $tie_high $scan_buffer $scan_first_port
global_connect

# The constraints time scan_out[19] on clk_ring, so chain 19 must end on a ring flop
set chain_end [[[ord::get_db_block] findBTerm "scan_out\[19\]"] getNet]
set end_buffer [[$chain_end getFirstOutput] getInst]
set last_flop [[[[$end_buffer findITerm A] getNet] getFirstOutput] getInst]
if {![string match $ring_clock_source [clock_root [$last_flop findITerm CLK]]]} {
  error "chain 19 ends on [$last_flop getName], which is not a ring flop"
}

global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer of its own, which the later repairs keep.
keep_port_buffers
buffer_ports

# Repair and legal places
# Only setup is repaired. Hold waits for the clock tree, like the memories' hold pins.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
set reports $::env(RESULTS)/reports
file mkdir $reports
report_clock_slack $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_cell_counts $reports/place_cells.rpt
report_design_area

write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def

# Congestion estimate
# A global route of the placed top gives its overflow. It comes after the database is saved.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_clock_slack $reports/place_routed_slack.rpt
