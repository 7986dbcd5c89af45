# Floorplan of firenzo_sfs: outline, partitions, memories, rows, pins and clock gates

source $::env(TOP_SETTINGS)
source [file join [file dirname [info script]] common.tcl]

read_design_views
read_verilog $::env(TOP_NETLIST)
link_design firenzo_sfs

# Outline
set partition_lef [[ord::get_db] findMaster $partition_master]
set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width [expr {[$partition_lef getWidth] / double($lef_units)}]
set partition_height [expr {[$partition_lef getHeight] / double($lef_units)}]
set row_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $channel_width}]
set die_width [snap [expr {$row_width + 2 * $side_margin}] 0.48 ceil]
puts [format "Die: %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]
make_top_tracks

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Partition row along the north edge, west to east in name order
set partitions [instances_of $partition_master]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count instances of $partition_master, found [llength $partitions]"
}
set partition_x0 [snap [expr {($die_width - $row_width) / 2}] 0.48]
set partition_y [snap [expr {$die_height - $north_margin - $partition_height}] 0.42 floor]
if {$partition_x0 < $core_margin_x} {
  error "the partition row ([format %.1f $row_width] um) does not fit the die"
}

set index 0
foreach inst $partitions {
  set x [expr {$partition_x0 + $index * ($partition_width + $channel_width)}]
  set orient [expr {[lindex $partition_mirrored $index] ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr index
}
set band_top $partition_y
puts [format "Band height: %.2f um" [expr {$band_top - $core_margin_y}]]

# Memories in the widest gaps between south pin spans, west and east of the centre
set spans {}
foreach inst $partitions {
  lappend spans [south_pin_span $inst $band_top]
}
set spans [lsort -real -index 0 $spans]
set centre [expr {$die_width / 2}]
set west_gap {}
set east_gap {}
for {set i 1} {$i < [llength $spans]} {incr i} {
  set gap [list [lindex $spans [expr {$i - 1}] 1] [lindex $spans $i 0]]
  set width [expr {[lindex $gap 1] - [lindex $gap 0]}]
  if {[lindex $gap 1] <= $centre && ($west_gap eq {} || $width > [gap_width $west_gap])} { set west_gap $gap }
  if {[lindex $gap 0] >= $centre && ($east_gap eq {} || $width > [gap_width $east_gap])} { set east_gap $gap }
}

set memories [instances_of $memory_master]
if {[llength $memories] != 2} {
  error "expected two instances of $memory_master, found [llength $memories]"
}
set memory_width [expr {[[[lindex $memories 0] getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[[lindex $memories 0] getMaster] getHeight] / double($dbu)}]
foreach inst $memories gap [list $west_gap $east_gap] {
  if {$gap eq {} || [gap_width $gap] < $memory_width + 2 * $memory_halo} {
    error "no room for [$inst getName] between the partitions' south pins (gap $gap)"
  }
  set x [snap [expr {([lindex $gap 0] + [lindex $gap 1] - $memory_width) / 2}] 0.48]
  # Mirrored about x, so that the pins on the macro's lower edge face the logic to the north
  place_macro -macro_name [$inst getName] -location [list $x $core_margin_y] -orientation MX -exact
  $inst setPlacementStatus FIRM
}
set memory_boxes [lmap inst $memories { inst_box $inst }]
set hub_x0 [expr {[lindex $memory_boxes 0 2] + $memory_halo}]
set hub_x1 [expr {[lindex $memory_boxes 1 0] - $memory_halo}]

# Channels and the strips beside the row stay free of cells
set blockages {}
set previous $core_margin_x
foreach inst $partitions {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x0 > $previous} { lappend blockages [list $previous [expr {$y0 - $partition_halo}] $x0 $core_y1] }
  set previous $x1
}
lappend blockages [list $previous [expr {$partition_y - $partition_halo}] $core_x1 $core_y1]
foreach box $blockages {
  create_blockage -region $box
}

# Rows: none under the macros and their halos, nor in the channels
# cut_rows also takes the rows of the strip north of the partitions, where the sample ports'
# buffers belong, so those rows are put back after it.
set strip_y0 [dbu [expr {$partition_y + $partition_height + $partition_halo}]]
set strip_rows {}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  if {[$rbox yMin] >= $strip_y0} {
    lappend strip_rows [list [$row getName] [$row getSite] [$rbox xMin] [$rbox yMin] [$row getOrient] [$row getSiteCount]]
  }
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_y0} { odb::dbRow_destroy $row }
}
foreach row $strip_rows {
  lassign $row name site x y orient count
  odb::dbRow_create $block ${name}_strip $site $x $y $orient HORIZONTAL $count [$site getWidth]
}
if {![llength $strip_rows]} { error "no rows fit north of the partitions" }
remove_rows_in $blockages

foreach inst $memories {
  lassign [inst_box $inst] x0 y0 x1 y1
  remove_rows_in [list [list [expr {$x0 - $memory_halo}] $y0 [expr {$x1 + $memory_halo}] [expr {$y1 + $memory_halo}]]]
}

# Sample pins straight above the partition pins that they feed
set sample_ports {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {![string match sample_* [[$iterm getMTerm] getName]]} continue
    set port [port_behind $iterm]
    if {$port eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven from a port"
    }
    set x [expr {[lindex [iterm_box $iterm] 0] / 2 + [lindex [iterm_box $iterm] 2] / 2}]
    place_pin -pin_name [$port getName] -layer $pin_layer_vertical -location [list $x $die_height] \
      -pin_size {0.3 0.6} -force_to_die_boundary
    lappend sample_ports [$port getName]
  }
}

# Master clock at the centre of the south edge, beside the clock block
place_pin -pin_name clk_fast -layer $pin_layer_vertical -location [list $centre 0] -pin_size {0.3 0.6} \
  -force_to_die_boundary
place_pin -pin_name clk_scan -layer $pin_layer_vertical -location [list [expr {$centre + 9.6}] 0] \
  -pin_size {0.3 0.6} -force_to_die_boundary

# Other south ports between the memories, ring ports on the side edges
set band_y0 [expr {$core_margin_y + 10}]
set band_y1 [expr {$band_top - 10}]
set south [ports_matching {hop_* report_* clk_quarter_out rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south -region bottom:[format %.2f-%.2f $hub_x0 $hub_x1]
set_io_pin_constraint -pin_names [ports_matching {clk_ring ring_rst_n ring_in_*}] \
  -region left:[format %.2f-%.2f $band_y0 $band_y1]
set_io_pin_constraint -pin_names [ports_matching {ring_out_*}] \
  -region right:[format %.2f-%.2f $band_y0 $band_y1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -min_distance_in_tracks

# A speed grade moves every pin to where the release has it
if {[info exists ::env(GIVEN_PINS)]} {
  source $::env(GIVEN_PINS)
}

# Clock gate trios beside each partition's clock pins, one more at the centre
place_clock_structure $partitions $band_top $centre

# Scan flops in place of plain flops, ahead of the power grid
source flow/common/scan.tcl
scan_swap scan_en

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
