# firenzo_sfs abstract and timing view of one corner

source $::env(TOP_SETTINGS)
source [file join [file dirname [info script]] common.tcl]
source tools/layout_hooks.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
# The memories have no view at -40 C, so their -55 C view stands in at the fast corner.
set memory_corner [string map {m40C m55C} $corner]
read_liberty [platform_file lib/sg13g2_stdcell_$corner.lib]
read_liberty [platform_file lib/${memory_master}_$memory_corner.lib]
read_liberty $::env(PARTITION_VIEWS)/${partition_master}_$corner.lib
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(TOP_SDC)
source [platform_file setRC.tcl]
set_propagated_clock [all_clocks]
extract_routed [platform_file rcx_patterns.rules]

file mkdir $view_dir
write_timing_model -library_name firenzo_sfs_$corner $view_dir/firenzo_sfs_$corner.lib
if {[string match slow* $corner]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/firenzo_sfs.lef
}
