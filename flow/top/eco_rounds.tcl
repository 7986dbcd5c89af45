# Procedures of the ECO's stages: released cells held in place, rounds of antenna repair and
# rerouting after the first detailed route, and the fill and checks at a stage's end

# The released cells' placement status, ::released_status, is kept by flow/top/eco.tcl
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

# Nets whose global routing guides pass within MARGIN um of a router marker on the marker's layer,
# with the nets that the marker names. Round 9 of runs/eco.rst took out the wires within 4 um of each
# marker as well, and its markers grew from 66 to 276, so the stages use a margin of 0.
proc eco_marker_nets {report margin} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set scale [$tech getDbUnitsPerMicron]
  set grow [expr {round($margin * $scale)}]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  set boxes {}
  foreach {match names x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {^\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    foreach source [split [string trim $names]] {
      if {[string match net:* $source]} { dict set nets [string map {\\ {}} [string range $source 4 end]] 1 }
    }
    dict lappend boxes $layer [list [expr {round($x0 * $scale) - $grow}] [expr {round($y0 * $scale) - $grow}] \
                                    [expr {round($x1 * $scale) + $grow}] [expr {round($y1 * $scale) + $grow}]]
  }
  set markers [regexp -all -line {^violation type:} $text]
  if {[dict size $boxes] == 0 && $markers > 0} { error "eco: no marker of $report could be read" }
  if {$margin <= 0} { return [dict keys $nets] }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![dict exists $boxes $layer]} continue
      set box [$guide getBox]
      set gx0 [$box xMin]
      set gy0 [$box yMin]
      set gx1 [$box xMax]
      set gy1 [$box yMax]
      set hit 0
      foreach marker [dict get $boxes $layer] {
        lassign $marker mx0 my0 mx1 my1
        if {$gx0 <= $mx1 && $gx1 >= $mx0 && $gy0 <= $my1 && $gy1 >= $my0} { set hit 1; break }
      }
      if {$hit} {
        dict set nets [$net getName] 1
        break
      }
    }
  }
  return [dict keys $nets]
}

# ROUNDS rounds: check antennas and the route, then diodes for the antennas and new wires for the
# nets at the markers and, with a MARGIN in um, around them. Each round routes with a seed of its
# own, so that a round does not repeat the last one's choices. Returns the router's violations and
# the antenna nets left.
proc eco_route_rounds {name report_dir route_args rounds margin {lock {}} {unlock {}}} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set antenna_count [check_antennas -report_file $report_dir/$name.antenna.rpt]
    check_routed $report_dir/$name.drc.rpt
    set drc_count [router_violations $report_dir/$name.drc.rpt]
    puts "$name: round $round, $drc_count router violations, $antenna_count antenna nets"
    if {($antenna_count == 0 && $drc_count == 0) || $round > $rounds} {
      return [list $drc_count $antenna_count]
    }
    if {$antenna_count} {
      if {$lock ne ""} { $lock }
      repair_antennas sg13g2_antennanp -ratio_margin 30
      if {$unlock ne ""} { $unlock }
      global_connect
    }
    set rerouted 0
    foreach net_name [eco_marker_nets $report_dir/$name.drc.rpt $margin] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts "$name: round $round, wires of $rerouted nets taken out"
    detailed_route {*}$route_args -or_seed $round
  }
}

# Fill, then the router's check, its violations and the antenna nets: returns the three counts
proc eco_fill_and_check {name report_dir fill_cells} {
  filler_placement $fill_cells
  global_connect
  check_placement
  set wiring_faults [check_routed $report_dir/$name.drc.rpt]
  set drc_count [router_violations $report_dir/$name.drc.rpt]
  set antenna_count [check_antennas -report_file $report_dir/$name.antenna.rpt]
  return [list $wiring_faults $drc_count $antenna_count]
}
