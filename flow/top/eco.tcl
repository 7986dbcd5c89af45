# Functional ECO on the released top: new cones in, dead gates out, incremental place and route

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The database keeps synthesis names with escaped brackets, and a new register must match them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} { error "eco: no instance $name in the released database" }
  return $inst
}

# A source is a new net, or a released net named by its driver in the released netlist
proc eco_source {spec} {
  set block [ord::get_db_block]
  if {[lindex $spec 0] eq "new"} {
    set net [$block findNet [lindex $spec 1]]
  } else {
    lassign $spec kind driver pin name
    if {$driver eq "port"} {
      set net [[$block findBTerm $pin] getNet]
    } else {
      set inst [$block findInst $driver]
      set net NULL
      if {$inst ne "NULL"} { set net [[$inst findITerm $pin] getNet] }
      if {$net eq "NULL"} { set net [$block findNet $name] }
    }
  }
  if {$net eq "NULL"} { error "eco: no net for $spec" }
  return $net
}

proc eco_connect {inst pin net touched_name} {
  upvar $touched_name touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Start: fill out, the released cells' status kept for after placement
remove_fillers
set released_status {}
foreach inst [$block getInsts] {
  dict set released_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# New nets and cells; new registers become scan flops
set touched {}
set added_names {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master
  odb::dbInst_create $block [find_master $master] $name
  lappend added_names $name
}
foreach register $eco_registers {
  lassign $register name master
  odb::dbInst_create $block [find_master [dict get $scan_twins $master]] [db_name $name]
  lappend added_names [db_name $name]
}
# A new register takes its sibling's clock, reset and scan enable, and goes into the sibling's chain
# just ahead of it, so its clock comes from a leaf of the released tree
set sibling_pins {CLK RESET_B SCE}
set new_registers [lmap register $eco_registers {lindex $register 0}]
set new_register_names [lmap name $new_registers {db_name $name}]
foreach connection $eco_connections {
  lassign $connection name pin kind
  if {$name in $new_registers && $pin in $sibling_pins} continue
  eco_connect [eco_inst $name] $pin [eco_source [lrange $connection 2 end]] touched
}
foreach pair $eco_siblings {
  lassign $pair name sibling_name
  set register [eco_inst $name]
  set sibling [eco_inst $sibling_name]
  foreach pin $sibling_pins {
    eco_connect $register $pin [[$sibling findITerm $pin] getNet] touched
  }
  set chain [[$sibling findITerm SCD] getNet]
  eco_connect $register SCD $chain touched
  eco_connect $sibling SCD [[$register findITerm Q] getNet] touched
}

# Changed endpoints of released registers
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin
  eco_connect [eco_inst $name] $pin [eco_source [lrange $endpoint 2 end]] touched
}

# Dead gates: cells whose outputs reach nothing, repeated until none is left. Antenna diodes on a
# net that lost its driver go with it.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match {sg13g2_*df*} [$master getName]]} continue
    set outputs 0
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { set read 1 }
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} { set read 1 }
        }
      }
    }
    if {$outputs == 0 || $read} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} { dict set touched [$net getName] 1 }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# Placement of the new cells only: each starts at the mean of the released pins it connects to
set added {}
foreach name $added_names {
  if {$name ni $removed} { lappend added [$block findInst $name] }
}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour in $added || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    set anchor [eco_inst [lindex [lindex $eco_siblings 0] 1]]
    lassign [$anchor getLocation] x y
    set xs [list $x]
    set ys [list $y]
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}
proc lock_released {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released_status [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
  }
}

proc unlock_released {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_status $name]} { $inst setPlacementStatus [dict get $::released_status $name] }
  }
}

lock_released
detailed_placement

# The new cells drive nets that synthesis sized for its own placement, some now 100 um long or more,
# so they get buffers and sizes here. Released cells are kept as they are.
# Placement estimates read a routed net worse than its wires, so released nets that reach no new
# cell stay out of the repair too.
set released_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]]} { lappend released_cells [$inst getName] }
}
set released_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco_net_* [$net getName]]} continue
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $released_status [[$iterm getInst] getName]]} { set reaches_new 1; break }
  }
  if {!$reaches_new} { lappend released_nets [$net getName] }
}
set_dont_touch [get_cells $released_cells]
set_dont_touch [get_nets $released_nets]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
detailed_placement
unset_dont_touch [get_cells $released_cells]
unset_dont_touch [get_nets $released_nets]
unlock_released
check_placement
global_connect

# Routes of every net whose pins changed
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
set route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]
detailed_route {*}$route_args

# Antennas and the router's last markers, up to three rounds of diodes and routing. The new cells
# sit up to 120 um from their neighbours, so some of their nets are long.
set antenna_diode sg13g2_antennanp
for {set round 1} {$round <= 3} {incr round} {
  set antenna_count [check_antennas -report_file $report_dir/eco.antenna.rpt]
  check_routed $report_dir/eco.drc.rpt
  set drc_count [router_violations $report_dir/eco.drc.rpt]
  puts "eco: round $round, $drc_count router violations, $antenna_count antenna nets"
  if {$antenna_count == 0 && $drc_count == 0} break
  if {$antenna_count} {
    lock_released
    repair_antennas $antenna_diode -ratio_margin 30
    unlock_released
    global_connect
  }

  # Nets at the router's markers lose their wires, so that it routes them again from their guides
  set handle [open $report_dir/eco.drc.rpt]
  foreach {match names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $handle]] {
    foreach source [split [string trim $names]] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  close $handle
  detailed_route {*}$route_args
}
filler_placement $fill_cells
global_connect
check_placement

# Checks
set wiring_faults [check_routed $report_dir/eco.drc.rpt]
set drc_count [router_violations $report_dir/eco.drc.rpt]
set antenna_count [check_antennas -report_file $report_dir/eco.antenna.rpt]

# Cells of the ECO against the start, fill aside
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_status $name] && ![string match FILLER_* $name]} { lappend added $inst }
}
set removed {}
dict for {name status} $released_status {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} { lappend removed $name }
}

set summary [open $report_dir/eco.summary.rpt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_rerouted $rerouted"
puts $summary "registers_added [llength $eco_registers]"
puts $summary "endpoints_changed [llength $eco_endpoints]"
puts $summary "removed [lsort $removed]"
puts $summary "added [lsort [lmap inst $added {$inst getName}]]"
close $summary
# The frozen table of the ECO's sign-off: the released database, with the ECO's own cells excepted
set frozen [open $::env(RESULTS)/frozen.toml w]
puts $frozen "# Generated by flow/top/eco.tcl from the ECO stage; do not edit"
puts $frozen "\[frozen\]"
puts $frozen "start = \"$::env(INPUT_DEF)\""
puts $frozen "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
set names [lsort [concat $new_register_names $removed]]
puts $frozen "except = \[[join [lmap name $names {format {"%s"} [string map {\\ \\\\} $name]}] {, }]\]"
puts $frozen "reason = \"the released cells that the overrun ECO left unread and took out, and its new registers on the clk_quarter tree\""
close $frozen

puts "eco: [llength $added] cells added, [llength $removed] removed, $rerouted nets rerouted, $start_cells cells at the start"
puts "eco: $drc_count router violations, $antenna_count antenna nets, $wiring_faults wiring faults"
if {$drc_count || $antenna_count || $wiring_faults} {
  error "eco: the routed design is not clean"
}

estimate_parasitics -global_routing
require_timed eco
require_supplies
require_grid

save_top_stage eco_route
