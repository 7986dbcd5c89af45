# Synthesis of the top firenzo_sfs with gatesyn; the partitions stay hardened blocks

set top      firenzo_sfs
set out_dir  $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)

set_thread_count $env(SYNTH_THREADS)

# Libraries
# The slow corner comes first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(SYNTH_MACROS) {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
              sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_dll* sg13g2_dlh* sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sfs_search is laid out on its own and stays a box with its RTL's ports
read_rtl -top $top -blackbox sfs_search {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates and scan muxes of the clock block stay as instantiated
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}

synthesize -effort high

report_results               > $out_dir/reports/synth_results.rpt
report_cell_usage            > $out_dir/reports/synth_cells.rpt
report_design_area           > $out_dir/reports/synth_area.rpt
report_checks -path_count 20 > $out_dir/reports/synth_paths.rpt
write_netlist $out_dir/synth.v
