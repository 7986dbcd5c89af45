# sfs_search global placement and scan stitching

source flow/sfs_search/config.tcl
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

global_placement -density $place_density

# Spare groups
# A base names its spare plan in its settings. The groups nearest u_ctl and both ends of the south
# pin span take clk_quarter, because the whole interface with the top runs on it.
if {[info exists ::env(SPARES)]} {
  source flow/common/spares.tcl
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [lmap value [list [expr {[$core xMin] + [spare_dbu $spare_keep_out]}] [expr {[$core yMin] + [spare_dbu $spare_keep_out]}] \
    [expr {[$core xMax] - [spare_dbu $spare_keep_out]}] [expr {[$core yMax] - [spare_dbu $spare_keep_out]}]] { spare_um $value }]
  set sums {0 0 0}
  foreach inst [$block getInsts] {
    if {![string match $spare_quarter_module.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    set sums [list [expr {[lindex $sums 0] + $x}] [expr {[lindex $sums 1] + $y}] [expr {[lindex $sums 2] + 1}]]
  }
  lassign $sums sum_x sum_y count
  set nearest [list [list [spare_um [expr {$sum_x / $count}]] [spare_um [expr {$sum_y / $count}]] $spare_quarter_clock]]
  set south {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] == 0} { lappend south [expr {([$box xMin] + [$box xMax]) / 2}] }
  }
  foreach x [list [tcl::mathfunc::min {*}$south] [tcl::mathfunc::max {*}$south]] {
    lappend nearest [list [spare_um $x] [spare_um [$core yMin]] $spare_quarter_clock]
  }
  set spare_groups [place_spare_groups $region $spare_columns $spare_rows $scan_clock_order $nearest]
  write_spare_list $spare_groups $::env(BUILD_DIR)/spares.txt
}

# Chains are stitched by location, so the first placement decides their order
set handle [open $::env(SYNCHRONIZERS)]
set synchronizers [split [string trim [read $handle]] "\n"]
close $handle
scan_stitch $scan_chains $scan_clock_order "scan_in\[%d\]" "scan_out\[%d\]" $synchronizers \
  $scan_band $lockup_latch $tie_high $scan_buffer
global_connect

global_placement -incremental -timing_driven -density $place_density

# Guards
require_constrained 4_gplace
require_legal_macros
require_supplies

save_stage 4_gplace
save_without_ports 4_gplace {scan_out*}
