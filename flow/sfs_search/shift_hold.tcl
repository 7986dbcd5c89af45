# sfs_search hold repair in scan shift, with the constraints of that mode
# A flow that times func with test_mode and scan_en held at 0, as sign-off holds them, leaves the shift
# paths untimed. This stage reads the shift mode's constraints, where clk_scan clocks every register,
# and pads the shift paths for hold, after the tree and before global routing.

source flow/sfs_search/config.tcl
set clock_tree_built 1
source flow/common/load.tcl
source flow/common/save.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

estimate_parasitics -placement
report_stage 6_shift_start

repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_shift

# Guards
# window_beam is read by no register (sign-off allows it as an unread input), and in shift the partition's
# SDC gives it no clocked delay, so its eight bits are the only endpoints allowed to stay unconstrained.
set file $::env(BUILD_DIR)/6_shift.check_setup.rpt
check_setup -verbose > $file
set gaps {}
foreach line [split [exec cat $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^window_beam\[[0-7]\]$} $line] || $line eq "Warning: There are 8 unconstrained endpoints."} continue
  lappend gaps $line
}
if {[llength $gaps]} {
  puts [join $gaps "\n"]
  error "6_shift: the constraints leave gaps, listed in $file"
}
require_supplies

save_stage 6_shift
