# Placement of the top around its fixed partitions and memories

source $::env(TOP_SETTINGS)
source [file join [file dirname [info script]] common.tcl]

read_design_views
read_db $::env(RESULTS)/grid.odb
read_sdc $::env(TOP_SDC)
source [platform_file setRC.tcl]
set_dont_use $dont_use_cells

# Global placement
global_placement -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Electrical repair, then legal places
repair_design
detailed_placement
check_placement

# Reports
set reports $::env(RESULTS)/reports
file mkdir $reports
report_clock_slack $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold_paths.rpt
report_cell_counts $reports/place_cells.rpt
report_design_area

write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def
