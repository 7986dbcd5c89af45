# sfs_search power grid

source flow/sfs_search/config.tcl
source flow/common/load.tcl
source flow/common/save.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps directly, which are also the supply pins for the top. Metal5
# stays free for signals outside the memories, since it is the only layer that crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.4 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grids
# The memories bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5 stripes cross them and
# reach the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells $macros -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 18.9 -offset 6.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

save_stage 3_pdn
