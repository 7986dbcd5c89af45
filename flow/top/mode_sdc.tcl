# Constraints of one mode as the timer holds them, for hand-off

source $::env(TOP_SETTINGS)
source [file join [file dirname [info script]] common.tcl]
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
write_sdc -digits 4 $::env(SDC_OUT)
