# Constraints of one mode as the timer holds them, for hand-off

source flow/sfs_search/config.tcl
set clock_tree_built 1
source flow/common/load.tcl
write_sdc -digits 4 $::env(SDC_OUT)
