# Second ECO round on the routed ECO database: slew and load of the ECO's nets on extracted wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source flow/common/reports.tcl
source flow/common/checks.tcl
source [file join [file dirname [info script]] eco_rounds.tcl]

set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]

# The first round's summary names the ECO's cells; every other cell is released
set handle [open $report_dir/eco.summary.rpt]
regexp -line {^added (.*)$} [read $handle] -> listed
close $handle
set eco_cells {}
foreach name $listed {
  dict set eco_cells $name 1
}

# Wires as routed, then the repair on nets that reach an ECO cell, with released cells untouched
extract_routed [platform_file rcx_patterns.rules]
remove_fillers
set start_status {}
set start_pins {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [llength [$net getITerms]]
}
set released_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]]} { lappend released_cells [$inst getName] }
}
set released_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set reaches_eco 0
  foreach iterm [$net getITerms] {
    if {[dict exists $eco_cells [[$iterm getInst] getName]]} { set reaches_eco 1; break }
  }
  if {!$reaches_eco} { lappend released_nets [$net getName] }
}
set_dont_touch [get_cells $released_cells]
set_dont_touch [get_nets $released_nets]
global_route -start_incremental
# After this repair sign-off found a beam memory output 9% over its 64 fF limit
# (round 12 of runs/eco.rst), so the ECO's nets keep a tenth of each limit in hand
repair_design -cap_margin 10
# Sign-off read 0.09 ns less hold than this stage on a scan hop between two new registers on different
# twin leaves (round 12 of runs/eco.rst), so the ECO's paths get the released route stage's 0.1 ns
repair_timing -hold -hold_margin 0.1 -skip_cell_moves

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
unset_dont_touch [get_cells $released_cells]
unset_dont_touch [get_nets $released_nets]
check_placement
global_connect

# Routes of the nets that the repair split or made
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] == [llength [$net getITerms]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
detailed_route {*}$route_args
eco_route_rounds eco_repair $report_dir $route_args 5 0
lassign [eco_fill_and_check eco_repair $report_dir $fill_cells] wiring_faults drc_count antenna_count

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] && ![string match FILLER_* $name]} { lappend added $name }
}

puts "eco_repair: [llength $added] cells added, $rerouted nets rerouted"
puts "eco_repair: $drc_count router violations, $antenna_count antenna nets, $wiring_faults wiring faults"
if {$drc_count || $antenna_count || $wiring_faults} {
  error "eco_repair: the routed design is not clean"
}

estimate_parasitics -global_routing
require_timed eco_repair
require_supplies
require_grid

save_top_stage eco_repair
