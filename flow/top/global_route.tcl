# Global routing of firenzo_sfs, repair and antennas

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source flow/common/reports.tcl
source flow/common/clocks.tcl
source flow/common/checks.tcl

# Diodes at the partitions' edges
# The partition's abstract has no antenna areas, so the checker cannot see a long top wire into
# a partition's gate, nor one from a partition's driver into a top gate. Every partition input
# gets a diode just south of its pin, and every top gate that a partition drives gets one beside
# it. North pins have no rows near them and keep the partition's own diodes.
set antenna_diode sg13g2_antennanp
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
set skipped 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master antenna_edge_[incr ::diodes]]
  [$inst findITerm A] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

foreach partition [instances_of $partition_master] {
  lassign [inst_box $partition] px0 py0 px1 py1
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] && ![$iterm isOutputSignal]} {
      incr skipped
      continue
    }
    lassign [iterm_box $iterm] x0 y0 x1 y1
    if {[$iterm isInputSignal]} {
      if {$y0 > ($py0 + $py1) / 2} {
        incr skipped
        continue
      }
      add_diode $net $x0 [expr {$py0 - $partition_halo - 8.0}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $partition} continue
        if {[[[$load getInst] getMaster] isBlock]} continue
        lassign [iterm_box $load] lx0 ly0 lx1 ly1
        add_diode $net $lx0 $ly0
      }
    }
  }
}
puts "antennas: $diodes diodes at the partitions' edges, $skipped pins left to the partition"
global_connect
detailed_placement
check_placement

# Routes
# Without -allow_congestion the router stops on overflow, so a crowded layout never goes on to
# detailed routing.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(BUILD_DIR)/groute.congestion.rpt
estimate_parasitics -global_routing
set corner_names {slow fast}
set tree_clocks {clk_fast clk_half clk_quarter clk_ring}
set crossing_clocks {clk_fast clk_half clk_half clk_fast clk_fast clk_quarter clk_quarter clk_fast}
report_stage groute_start

# Repair
set hold_margin 0.1
global_route -start_incremental
repair_design
# A base repairs setup here only where it fails, since before detailed routing the repair otherwise
# resizes cells on paths that met as well
if {![info exists setup_repair_failing_only] || [worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/groute.congestion.rpt

# Antennas
set antenna_margin 30
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
set antenna_count [check_antennas -report_file $::env(BUILD_DIR)/groute.antenna.rpt]
puts "antennas: $antenna_count nets left after repair at global route"

estimate_parasitics -global_routing
report_stage groute
report_clock_trees groute $corner_names $tree_clocks $crossing_clocks
report_partition_clocks groute $corner_names
report_domain_skew groute $corner_names

require_timed groute
require_supplies

save_top_stage groute
