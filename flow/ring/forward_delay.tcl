# Release 1.5's top: the forwarded clock's delay cell one step slower, on the routed database
#
# Release 1.6's top meets flat shift hold without it, so this stage is no longer part of the build.
# It runs as of commit 9634cbc, where make ring-layouts applies it to release 1.5's top.
#
# In shift, flat timing over the partitions' registers found clk_quarter_out 38 ps early at the slow
# corner and 17 ps at the fast one. sg13g2_dlygate4sd2_1 has sd1's outline and pin shapes (its input
# pin a little wider), so the cell is swapped in place and every wire stays.

source [file join [file dirname [info script]] ../top/load.tcl]
source flow/common/checks.tcl

set cell [[ord::get_db_block] findInst clk_quarter_out_delay]
if {$cell eq "NULL" || [[$cell getMaster] getName] ne "sg13g2_dlygate4sd1_1"} {
  error "forward: clk_quarter_out_delay is not the flow's sg13g2_dlygate4sd1_1"
}
$cell swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
puts "forward: clk_quarter_out_delay is now [[$cell getMaster] getName]"

# Rules, wiring and antennas over the whole layout
set report $::env(BUILD_DIR)/forward.drc.rpt
set wiring_faults [check_routed $report]
set violations [router_violations $report]
set antenna_nets [check_antennas -report_file $::env(BUILD_DIR)/forward.antenna.rpt]
puts "forward: $violations rule violations, $wiring_faults wiring faults, $antenna_nets antenna nets"
if {$violations || $wiring_faults || $antenna_nets} {
  error "forward: the layout is not clean after the swap"
}

save_top_stage forward
