# Functional ECO on the released top: new cones in, dead gates out, incremental place and route

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source [file join [file dirname [info script]] eco_rounds.tcl]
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
# A new register takes its sibling's reset and scan enable, and goes into the sibling's chain just
# ahead of it. Every leaf of the released clk_quarter tree already drives eight registers, Liberty's
# fanout limit, so the new registers of one leaf hang on a twin of that leaf: the same cell, beside
# it, on the same parent net, where that parent drives fewer than eight cells.
set sibling_pins {CLK RESET_B SCE}
set twin_leaves {}
set twin_names {}
proc twin_leaf {leaf_net added_name} {
  upvar $added_name added_names
  global twin_leaves twin_names touched
  set block [ord::get_db_block]
  set key [$leaf_net getName]
  if {[dict exists $twin_leaves $key]} { return [dict get $twin_leaves $key] }
  set driver NULL
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} { error "eco: clock net $key has no driving cell" }
  set leaf [$driver getInst]
  set input NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
  }
  set parent [$input getNet]
  set loads [expr {[llength [$parent getITerms]] - 1}]
  if {$loads >= 8} { return "" }
  # The parent is routed again for the twin's pin. Its double-spaced rule took the channels that the
  # ECO's own nets need (round 6 of runs/eco.rst), so it is routed at the default rule, as the leaves are.
  $parent setNonDefaultRule NULL
  set twin [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_eco"]
  set net [odb::dbNet_create $block "${key}_eco"]
  $net setSigType CLOCK
  [$twin findITerm [[$input getMTerm] getName]] connect $parent
  [$twin findITerm [[$driver getMTerm] getName]] connect $net
  dict set touched [$parent getName] 1
  dict set touched [$net getName] 1
  lassign [$leaf getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lappend added_names [$twin getName]
  lappend twin_names [$twin getName]
  dict set twin_leaves $key $net
  return $net
}
# A twin carries at most eight new registers. Each register takes the twin of the leaf of its
# sibling's tree nearest to where it is placed, among leaves with room for a twin or twins with room.
set twin_loads {}
set tree_leaves {}
proc clock_for {leaf_net x y added_name} {
  upvar $added_name added_names
  global twin_loads tree_leaves
  set block [ord::get_db_block]
  set leaf NULL
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
  }
  regsub {^clkbuf_leaf_[0-9]+_} [$leaf getName] {} tree
  if {![dict exists $tree_leaves $tree]} {
    set found {}
    foreach inst [$block getInsts] {
      if {[string match "clkbuf_leaf_*_$tree" [$inst getName]]} { lappend found $inst }
    }
    dict set tree_leaves $tree $found
  }
  set ranked {}
  foreach other [dict get $tree_leaves $tree] {
    lassign [$other getLocation] other_x other_y
    lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  foreach pair [lsort -integer -index 0 $ranked] {
    set candidate NULL
    foreach iterm [[lindex $pair 1] getITerms] {
      if {[$iterm isOutputSignal]} { set candidate [$iterm getNet] }
    }
    if {$candidate eq "NULL"} continue
    set net [twin_leaf $candidate added_names]
    if {$net eq ""} continue
    set key [$net getName]
    if {[dict exists $twin_loads $key] && [dict get $twin_loads $key] >= 8} continue
    dict incr twin_loads $key
    return $net
  }
  error "eco: no leaf of $tree has room for another twin"
}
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
  foreach pin {RESET_B SCE} {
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

# Placement of the new cells only. A cone's inner cells connect only to other new cells, so each new
# cell is put at the mean of its neighbours' places, released and new, over twelve passes that start
# from the released neighbours alone. Nets of more than 16 pins do not pull. The twin leaves stay
# beside their leaves.
set added {}
foreach name $added_names {
  if {$name ni $removed && $name ni $twin_names} { lappend added [$block findInst $name] }
}
set is_new {}
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set neighbours {}
foreach inst $added {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set name [$neighbour getName]
      if {[dict exists $is_new $name]} {
        lappend list [list new $name]
      } elseif {[$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend list [list fixed $x $y]
      }
    }
  }
  dict set neighbours [$inst getName] $list
}
set position {}
for {set pass 0} {$pass <= 12} {incr pass} {
  set next $position
  dict for {name list} $neighbours {
    set sx 0
    set sy 0
    set count 0
    foreach item $list {
      if {[lindex $item 0] eq "fixed"} {
        lassign $item kind x y
      } elseif {$pass > 0 && [dict exists $position [lindex $item 1]]} {
        lassign [dict get $position [lindex $item 1]] x y
      } else {
        continue
      }
      incr sx $x
      incr sy $y
      incr count
    }
    if {$count} { dict set next $name [list [expr {$sx / $count}] [expr {$sy / $count}]] }
  }
  set position $next
}
set anchor [eco_inst [lindex [lindex $eco_siblings 0] 1]]
set unplaced 0
foreach inst $added {
  set name [$inst getName]
  if {[dict exists $position $name]} {
    lassign [dict get $position $name] x y
  } else {
    lassign [$anchor getLocation] x y
    incr unplaced
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] new cells placed by their neighbours, $unplaced at the anchor"
lock_released

# The deeper queues bring some 400 registers with their multiplexers, and at their neighbours' mean
# they pile up over the loop's own cells (round 12 of runs/eco.rst). An incremental global placement
# at the released density spreads them, with every released cell and the twin leaves held.
global_placement -incremental -skip_initial_place -density $place_density -pad_left 1 -pad_right 1
detailed_placement

# Clocks of the new registers from where they now stand, so that no clock wire crosses the band
# (round 12 of runs/eco.rst: 91 clock pins over the typical slew limit with clocks chosen before the
# spread), and the twins legalized beside their leaves
foreach pair [lsort -index 0 $eco_siblings] {
  lassign $pair name sibling_name
  set register [eco_inst $name]
  set sibling [eco_inst $sibling_name]
  lassign [$register getLocation] x y
  eco_connect $register CLK [clock_for [[$sibling findITerm CLK] getNet] $x $y added_names] touched
}
# Where the leaves near the registers have no room, a twin's registers lie up to 850 um away, and at
# the leaf's strength their clock slew went to 183 ps of the typical corner's 150 ps (round 12), so a
# twin whose registers span more than 250 um is twice as strong
set dbu [$block getDbUnitsPerMicron]
foreach name $twin_names {
  set twin [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$twin getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= 250} continue
  set master [$twin getMaster]
  if {[regexp {^(.*_)([0-9]+)$} [$master getName] -> stem strength]} {
    set stronger [[ord::get_db] findMaster ${stem}[expr {2 * $strength}]]
    if {$stronger ne "NULL"} { $twin swapMaster $stronger }
  }
}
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
# Released cells stay where they are: no moves along late paths or off sagging rails
repair_timing -setup -setup_margin 0.1 -skip_cell_moves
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

# The rounds of antenna repair and rerouting and the checks follow in flow/top/eco_clean.tcl, which
# starts from this database and the state below
set state [open $::env(RESULTS)/eco_state.tcl w]
puts $state "# Generated by flow/top/eco.tcl for flow/top/eco_clean.tcl; do not edit"
puts $state [list set released_status $released_status]
puts $state [list set new_register_names $new_register_names]
puts $state [list set twin_names $twin_names]
puts $state [list set rerouted $rerouted]
puts $state [list set registers_added [llength $eco_registers]]
puts $state [list set endpoints_changed [llength $eco_endpoints]]
puts $state [list set start_cells $start_cells]
close $state
write_db $::env(RESULTS)/eco_first_route.odb
