# Picture of a placed layout for the documents

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Placed views show cells and macros only, since wires and supply straps would hide the placement
set show_signals [expr {[info exists ::env(IMAGE_NETS)] ? "true" : "false"}]
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image -width $::env(IMAGE_WIDTH) {*}$area \
  -display_option [list Nets/Signal $show_signals] -display_option [list Nets/Clock $show_signals] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
