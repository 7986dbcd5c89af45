# sfs_search floorplan

source flow/sfs_search/config.tcl
source flow/common/load.tcl
source flow/common/save.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} { incr flops }
  }
}
set final_area [expr {($cell_area + $flops * $scan_area_per_flop) * (1.0 + $layout_growth)}]
# The core holds whole rows only
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / 3.78) * 3.78}]
set core_width [expr {($macro_area + $final_area / $target_util) / $core_height}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
# A speed grade keeps the release's outline and takes its core width as given
if {[info exists given_core_width]} {
  puts [format "outline: the sized core width %.2f um gives way to the given %.2f um" $core_width $given_core_width]
  set core_width $given_core_width
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
puts [format "outline: %d flops, cells %.0f um2, expected final %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  $flops $cell_area $final_area $macro_area $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source flow/common/tracks.tcl
set_layers

# Macros
# The memories' pins all lie on one long edge (the south edge at R0). The dwell banks sit in the
# north corners with their pins towards the core, the east one mirrored. The accumulator pair is
# stacked in the south-west corner, the lower one flipped, so both face the channel between them.
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

set row_height 3.78
set site_width 0.48
set core_left  $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set core_bottom $core_margin_y
set core_top   [expr {$die_height - $core_margin_y}]

set banks [instances_of $block $dwell_bank]
set accumulators [instances_of $block $accumulator]
if {[llength $banks] != 2 || [llength $accumulators] != 2} {
  error "expected two $dwell_bank and two $accumulator instances, found [llength $banks] and [llength $accumulators]"
}

lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_y [expr {$core_bottom + [snap [expr {$core_top - $core_bottom - $bank_height}] $row_height]}]
set east_bank_x [expr {$core_left + [snap [expr {$core_right - $core_left - $bank_width}] $site_width]}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $core_left $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $east_bank_x $bank_y] -orientation MY -exact

lassign [macro_size [lindex $accumulators 0]] accumulator_width accumulator_height
set upper_y [expr {$core_bottom + [snap [expr {$accumulator_height + $accumulator_channel}] $row_height] + $row_height}]
place_macro -macro_name [[lindex $accumulators 0] getName] -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name [[lindex $accumulators 1] getName] -location [list $core_left $upper_y] -orientation R0 -exact

foreach inst [concat $banks $accumulators] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows within a halo of a macro are removed, so no cell sits where the macro's pins need room.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Samples enter on the north edge between the banks, everything else on the south edge at the east
# end, with the three clocks side by side in the middle of that span.
set north_begin [expr {$core_left + $bank_width + $macro_halo}]
set north_end   [expr {$east_bank_x - $macro_halo}]
set south_end   [expr {$core_right - $south_east_margin}]
set south_begin [snap [expr {$south_end - $south_span}] $site_width]
if {$south_begin < $core_left + $accumulator_width + $macro_halo} {
  error "the south pin span reaches the accumulator memories"
}

set north_ports {}
foreach pattern $north_pins { lappend north_ports {*}[lmap port [get_ports $pattern] { get_name $port }] }
set south_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $north_ports && $name ni $clock_pins} { lappend south_ports $name }
}

set clock_x [snap [expr {($south_begin + $south_end) / 2}] $site_width]
set clock_spacing 4.8
set index 0
foreach name $clock_pins {
  place_pin -pin_name $name -layer Metal4 -location [list [expr {$clock_x + $index * $clock_spacing}] 0] \
    -pin_size {0.2 0.8} -force_to_die_boundary
  incr index
}

set_io_pin_constraint -pin_names $north_ports -region top:$north_begin-$north_end
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_begin-$south_end
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
