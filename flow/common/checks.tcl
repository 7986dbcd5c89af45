# Stage guards

proc require_constrained {name} {
  set file $::env(BUILD_DIR)/$name.check_setup.rpt
  check_setup -verbose > $file
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "$name: the constraints leave gaps, listed in $file"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} { error "macro $name is not placed" }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} { error "macro $name is off the manufacturing grid" }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc require_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        if {$open < 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are not on their supply net" }
}

# Legal rows sit on the rails, so the grid can only be traced after detailed placement
proc require_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Markers in a report of the router's checker
proc router_violations {file} {
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
