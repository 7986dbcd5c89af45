# Order of a ring_rst_n fall at the ring settings copy, on the routed top at one corner
#
# A fall that reaches u_ring.ring_settings through the segment's reset within its setup window of a
# load edge can leave a mixed word there, while that load's toggle change asks for a copy. The
# copy's clear wins only if u_clear_sync takes the fall no later than u_toggle_sync takes the
# change, so the fall's latest arrival at the clear synchronizer must come before its earliest
# arrival at any ring_settings D pin. No constraint holds this margin.

source [file join [file dirname [info script]] flat_design.tcl]

# Timing through the registers' asynchronous reset to their outputs, and the fall's early paths,
# which the constraints leave untimed for hold
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports ring_rst_n]

proc arrival {side pins} {
  set paths [find_timing_paths -from [get_ports ring_rst_n] -to $pins -path_delay $side -unconstrained \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    error "no timed path from ring_rst_n to [get_full_name [lindex $pins 0]] ([llength $pins] pins)"
  }
  set path [lindex $paths 0]
  set last [lindex [get_property $path points] end]
  list [get_property $last arrival] [get_full_name [get_property $path endpoint]]
}

set clear_pins [get_pins {u_ring.u_clear_sync.stage1$_DFF_PP0_/D}]
set settings_pins [get_pins -hierarchical {u_ring.ring_settings*/D}]
if {[llength $clear_pins] != 1 || [llength $settings_pins] != 292} {
  error "expected one clear synchronizer input and 292 ring_settings inputs,\
    found [llength $clear_pins] and [llength $settings_pins]"
}
lassign [arrival max $clear_pins] clear_late clear_pin
lassign [arrival min $settings_pins] settings_early settings_pin
set margin [expr {$settings_early - $clear_late}]

set report_file $::env(CHECK_DIR)/ring_reset_order_$corner.rpt
set out [open $report_file w]
puts $out "Order of a ring_rst_n fall, corner $corner"
puts $out "latest at the clear synchronizer   [ns $clear_late] ns at $clear_pin"
puts $out "earliest at ring_settings          [ns $settings_early] ns at $settings_pin"
close $out
report_checks -from [get_ports ring_rst_n] -to $clear_pins -path_delay max -unconstrained -digits 3 \
  >> $report_file
report_checks -from [get_ports ring_rst_n] -to $settings_pins -path_delay min -unconstrained -digits 3 \
  >> $report_file

set verdict [expr {$margin > 0 ? "PASS" : "FAIL"}]
set line "ring_reset_order $corner: clear synchronizer by [ns $clear_late] ns, ring_settings from\
  [ns $settings_early] ns, margin [ns $margin] ns: $verdict"
set out [open $report_file a]
puts $out $line
close $out
puts $line
if {$verdict ne "PASS"} { exit 1 }
