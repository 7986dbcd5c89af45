# sfs_search timing constraints, functional mode

# test_mode is low for the whole functional run, so every clock is its own and resets act
set_case_analysis 0 [get_ports test_mode]
# scan_en is low for the whole functional run, so every flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

source constraints/sfs_search.sdc
