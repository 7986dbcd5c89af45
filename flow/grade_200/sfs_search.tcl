# sfs_search settings of the 200 MHz grade, sourced after flow/sfs_search/config.tcl

# Floorplan
# The grade keeps release 1.1's outline: its core width is given, not sized from synthesis, since
# 97 um2 more synthesized area would move the width one site step and the die past its goal.
set given_core_width 1396.80
