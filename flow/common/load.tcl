# Libraries, design and constraints for one stage

set platform $::env(PLATFORM_DIR)
source tools/layout_hooks.tcl

# The memories have no view at -40 C, so their -55 C view stands in at the fast corner
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/${macro}_fast_1p32V_m55C.lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

read_sdc $::env(SDC)
source $platform/setRC.tcl

# Layers need tracks, which the floorplan makes
proc set_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_signal_layer-$::max_signal_layer
}
if {[info exists ::env(INPUT_DB)]} {
  set_layers
}
