# sfs_search abstract and timing view of one corner

source flow/sfs_search/config.tcl
source flow/common/clocks.tcl
source tools/layout_hooks.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
# The memories have no view at -40 C, so their -55 C view stands in at the fast corner.
set memory_corner [string map {m40C m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_$memory_corner.lib
}
read_db $::env(INPUT_DB)

# A routed partition has its clock tree, so its views carry the tree's latency and extracted wires
set routed [expr {[[[[ord::get_db_block] findBTerm clk_fast] getNet] getWire] ne "NULL"}]
set clock_tree_built $routed
set partition_views 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_routed $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {[string match slow* $corner]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# Clock slew at the register and memory clock pins, which the views' corner shows alone
if {$routed} {
  set worst 0.0
  foreach clock $tree_clocks {
    foreach pin [clock_sinks $clock] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  puts [format "views: largest clock pin slew at %s is %.3f ns" $corner $worst]
}
