# Scan flops in place of plain flops, ahead of the power grid

source flow/sfs_search/config.tcl
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/scan.tcl

scan_swap scan_en

save_stage 2_scan
