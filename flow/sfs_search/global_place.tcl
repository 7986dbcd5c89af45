# sfs_search global placement and scan stitching

source flow/sfs_search/config.tcl
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

global_placement -density $place_density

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
