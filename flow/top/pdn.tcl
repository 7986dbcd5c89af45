# Power grid of the top

source $::env(TOP_SETTINGS)
source [file join [file dirname [info script]] common.tcl]

read_design_views
read_db $::env(RESULTS)/floorplan.odb

set core [[ord::get_db_block] getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set partitions [instances_of $partition_master]
set band_top [tcl::mathfunc::min {*}[lmap inst $partitions { lindex [inst_box $inst] 1 }]]
set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions { lindex [inst_box $inst] 3 }]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps run midway between two rails. A strap over a rail, even one of its own net,
# leaves that rail without its vias to TopMetal1.
set row_height 3.78
set m5_offset [expr {round($strap_m5_offset / $row_height) * $row_height + $row_height / 2 - $strap_m5_width / 2}]
set m5_spacing [expr {$row_height - $strap_m5_width}]
set m5_count [expr {int(($band_top - $partition_halo - $core_y0 - $m5_offset - $row_height) / $strap_m5_pitch) + 1}]

# One TopMetal2 pair falls in the strip north of the partitions, which has the
# sample buffers and would otherwise have no supply
set strip_centre [expr {($partition_top + $core_y1) / 2}]
set pair_span [expr {$strap_tm2_pitch / 2 + $strap_tm2_width}]
set tm2_offset [expr {fmod($strip_centre - $core_y0 - $pair_span / 2, $strap_tm2_pitch)}]

# TopMetal1 pairs centred in the channels
set boxes [lmap inst $partitions { inst_box $inst }]
set core_x0 [um [$core xMin]]
set period [expr {[lindex $boxes 1 0] - [lindex $boxes 0 0]}]
set strap_tm1_pitch [expr {round($period / $strap_tm1_per_period * 200) / 200.0}]
if {abs($strap_tm1_pitch * $strap_tm1_per_period - $period) > 1e-6} {
  error "the partition row's period of $period um has no TopMetal1 pitch on the 5 nm grid"
}
set tm1_span [expr {2 * $strap_tm1_width + $strap_tm1_spacing}]
set first_channel [expr {([lindex $boxes 0 2] + [lindex $boxes 1 0]) / 2}]
set strap_tm1_offset [expr {fmod($first_channel - $tm1_span / 2 - $core_x0, $strap_tm1_pitch)}]
for {set i 1} {$i < [llength $boxes]} {incr i} {
  set centre [expr {([lindex $boxes [expr {$i - 1}] 2] + [lindex $boxes $i 0]) / 2}]
  set from [expr {$core_x0 + $strap_tm1_offset + round(($centre - $tm1_span / 2 - $core_x0 - $strap_tm1_offset) / $strap_tm1_pitch) * $strap_tm1_pitch}]
  if {abs($from + $tm1_span / 2 - $centre) > 0.01 || $from < [lindex $boxes [expr {$i - 1}] 2] + $partition_halo ||
      $from + $tm1_span > [lindex $boxes $i 0] - $partition_halo} {
    error [format "no TopMetal1 pair at the centre of channel %d (%.2f um)" $i $centre]
  }
}
puts [format "TopMetal1 pairs every %.3f um from %.3f um" $strap_tm1_pitch $strap_tm1_offset]

# Band: rails, Metal5 and TopMetal1 straps; TopMetal2 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset $m5_offset -spacing $m5_spacing -starts_with POWER -number_of_straps $m5_count
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -spacing $strap_tm1_spacing -offset $strap_tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
  -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Memories: Metal5 stripes across their Metal4 supply pins
define_pdn_grid -name memory -macro -cells $memory_master -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width $memory_m5_width -pitch $memory_m5_pitch \
  -offset $memory_m5_offset
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Partitions: the core's TopMetal2 joins their TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $::env(RESULTS)/reports/failed_vias.rpt

write_db $::env(RESULTS)/grid.odb
write_def $::env(RESULTS)/grid.def
