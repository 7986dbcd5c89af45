# Spare groups for metal-only changes

# Every cell of a group is named spare_<group>_<cell>. Gate inputs and the flops' D pins are tied
# low, the flops' RESET_B high, and gates and ties are dont_touch. The flops stay free, so the tree
# builder gives each a leaf of its clock and the scan stitch puts it on a chain.

if {[info procs find_master] eq ""} {
  source flow/common/scan.tcl
}

proc spare_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Rows as {y x0 x1 orient}, in database units
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  lsort -integer -index 0 $rows
}

# Fixed cells and blockages that a group must not overlap
proc spare_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
  }
  return 0
}

# Lower-left corner of the free two-row window of the given width nearest to a point. Both rows must
# hold the window whole, the window must keep its distance to the region's edge, and it must not
# touch a fixed cell, a blockage or another group.
proc spare_window {rows obstacles region width height x y} {
  lassign $region rx0 ry0 rx1 ry1
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set best {}
  foreach lower $rows {
    lassign $lower ly lx0 lx1 lorient
    if {$ly < $ry0 || $ly + 2 * $height > $ry1} continue
    foreach upper $rows {
      lassign $upper uy ux0 ux1
      if {$uy != $ly + $height} continue
      set x0 [expr {max($lx0, $ux0, $rx0)}]
      set x1 [expr {min($lx1, $ux1, $rx1)}]
      if {$x1 - $x0 < $width} continue
      set wx [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set wx [expr {$lx0 + (($wx - $lx0) / $site) * $site}]
      if {$wx < $x0} { incr wx $site }
      if {$wx + $width > $x1} continue
      if {[spare_overlaps $obstacles $wx $ly [expr {$wx + $width}] [expr {$ly + 2 * $height}]]} continue
      set distance [expr {abs($wx + $width / 2 - $x) + abs($ly + $height - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $wx $ly $lorient [lindex $upper 3]]
      }
    }
  }
  return $best
}

# Nearest registers to a point, as {distance inst}
proc spare_neighbours {registers x y count} {
  set keyed {}
  foreach inst $registers {
    lassign [$inst getLocation] ix iy
    lappend keyed [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
  }
  lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]
}

# Net at the root of a clock: the port's net, or the output of the level's own clock source
proc spare_clock_net {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $net }
    }
    set inst [[$net getFirstOutput] getInst]
    foreach pattern $::scan_clock_sources {
      if {[string match $pattern [$inst getName]]} { return $net }
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set net [$input getNet]
  }
  error "no clock root found from [$register getName]"
}

proc spare_tie {block group master name} {
  set inst [odb::dbInst_create $block [find_master $master] spare_${group}_$name]
  set net [new_net $block spare_${group}_${name}_net]
  [$inst findITerm [expr {[string match *tiehi* $master] ? "L_HI" : "L_LO"}]] connect $net
  return [list $inst $net]
}

# Groups on a grid of columns by rows over the region {x0 y0 x1 y1} (um), named r<row>c<column> from
# first_row on. Each group's clock is the one most used by its nearest registers. For each point
# {x y clock} (um) in nearest, the group nearest to it takes that clock instead. Returns the groups as
# {name x y clock cells}.
proc place_spare_groups {region columns rows clock_order nearest {first_row 0}} {
  global spare_cells spare_tie_low spare_tie_high spare_scan_enable
  set block [ord::get_db_block]
  set region [lmap value $region { spare_dbu $value }]
  lassign $region rx0 ry0 rx1 ry1
  set row_list [spare_rows]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set fanout 8

  # Cells of a group: flops and the high tie in the lower row, gates and low ties in the upper one
  set lower {}
  set upper {}
  set low_loads 0
  foreach {name master} $spare_cells {
    set cell [find_master $master]
    if {[$cell isSequential]} { lappend lower $name $master } else { lappend upper $name $master }
    foreach mterm [$cell getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" &&
          [$mterm getName] ni {CLK SCD SCE RESET_B}} { incr low_loads }
    }
  }
  set low_ties [expr {($low_loads + $fanout - 1) / $fanout}]
  for {set index 0} {$index < $low_ties} {incr index} { lappend upper tielo$index $spare_tie_low }
  lappend lower tiehi $spare_tie_high
  set width 0
  foreach cells [list $lower $upper] {
    set total 0
    foreach {name master} $cells { incr total [[find_master $master] getWidth] }
    set width [expr {max($width, $total)}]
  }

  # Windows at the grid points
  set obstacles [spare_obstacles]
  set windows {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($rx0 + ($column + 0.5) * ($rx1 - $rx0) / double($columns))}]
      set y [expr {round($ry0 + ($row + 0.5) * ($ry1 - $ry0) / double($rows))}]
      set window [spare_window $row_list $obstacles $region $width $height $x $y]
      set name r[expr {$first_row + $row}]c$column
      if {$window eq ""} { error "spare group $name: no free window near ([spare_um $x], [spare_um $y]) um" }
      lappend obstacles [list [lindex $window 1] [lindex $window 2] [expr {[lindex $window 1] + $width}] \
        [expr {[lindex $window 2] + 2 * $height}]]
      lappend windows $name $window
    }
  }

  # Clocks
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} { lappend registers $inst }
  }
  set clocks [dict create]
  foreach {group window} $windows {
    lassign $window distance wx wy
    set votes [dict create]
    foreach pair [spare_neighbours $registers [expr {$wx + $width / 2}] [expr {$wy + $height}] 32] {
      dict incr votes [clock_domain [lindex $pair 1] $clock_order]
    }
    dict set clocks $group [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
  foreach point $nearest {
    lassign $point px py clock
    set best {}
    foreach {group window} $windows {
      lassign $window distance wx wy
      set gap [expr {abs($wx + $width / 2 - [spare_dbu $px]) + abs($wy + $height - [spare_dbu $py])}]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $group] }
    }
    dict set clocks [lindex $best 1] $clock
    puts [format "spares: group %s is the nearest to (%.2f, %.2f) um and takes %s" [lindex $best 1] $px $py $clock]
  }

  # Cells, placed in their rows from the window's west end
  set enable [port_net $block $spare_scan_enable]
  set groups {}
  foreach {group window} $windows {
    lassign $window distance wx wy lower_orient upper_orient
    set clock [dict get $clocks $group]
    set model ""
    foreach pair [spare_neighbours $registers [expr {$wx + $width / 2}] [expr {$wy + $height}] [llength $registers]] {
      if {[clock_domain [lindex $pair 1] $clock_order] eq $clock} { set model [lindex $pair 1]; break }
    }
    if {$model eq ""} { error "spare group $group: no $clock register" }
    set clock_net [spare_clock_net $model]

    set lows {}
    for {set index 0} {$index < $low_ties} {incr index} {
      lassign [spare_tie $block $group $spare_tie_low tielo$index] inst net
      lappend lows $net
    }
    lassign [spare_tie $block $group $spare_tie_high tiehi] high_inst high_net

    set load 0
    set cells {}
    foreach {cells_of_row row_y orient} [list $lower $wy $lower_orient $upper [expr {$wy + $height}] $upper_orient] {
      set cx $wx
      foreach {name master} $cells_of_row {
        set inst [$block findInst spare_${group}_$name]
        if {$inst eq "NULL"} {
          set inst [odb::dbInst_create $block [find_master $master] spare_${group}_$name]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            switch [$mterm getName] {
              CLK     { $iterm connect $clock_net }
              SCE     { $iterm connect $enable }
              SCD     {}
              RESET_B { $iterm connect $high_net }
              default {
                $iterm connect [lindex $lows [expr {$load / $fanout}]]
                incr load
              }
            }
          }
        }
        $inst setOrient $orient
        $inst setLocation $cx $row_y
        $inst setPlacementStatus FIRM
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        lappend cells $name
        incr cx [[$inst getMaster] getWidth]
      }
    }
    foreach net [concat $lows [list $high_net]] { $net setDoNotTouch 1 }
    lappend groups [list $group [spare_um $wx] [spare_um $wy] $clock $cells]
    puts [format "spares: group %s at (%.2f, %.2f) um, %.1f um from its grid point, on %s (%s)" \
      $group [spare_um $wx] [spare_um $wy] [spare_um $distance] $clock [$clock_net getName]]
  }
  return $groups
}

# The list handed off with the layout: each group's place, clock and cells
proc write_spare_list {groups file {clock_names {}}} {
  set out [open $file w]
  puts $out "# group x_um y_um clock cells"
  foreach group $groups {
    lassign $group name x y clock cells
    if {[dict exists $clock_names $clock]} { set clock [dict get $clock_names $clock] }
    puts $out [format "%s %.2f %.2f %s %s" $name $x $y $clock [join $cells ,]]
  }
  close $out
}

# A decoupling cell that abuts a spare gives way to plain fill of its width, so that a later change
# can put vias on the spare's pins. Fill cells have no signal pins, so a routed layout keeps its wires.
# decap_fill maps each decoupling master to the fill masters that take its sites, west to east.
proc plain_fill_beside_spares {decap_fill} {
  set block [ord::get_db_block]
  set edges [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict set edges [$box yMin],[$box xMin] 1
    dict set edges [$box yMin],[$box xMax] 1
  }
  set beside {}
  foreach inst [$block getInsts] {
    if {![dict exists $decap_fill [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $edges [$box yMin],[$box xMax]] || [dict exists $edges [$box yMin],[$box xMin]]} {
      lappend beside $inst
    }
  }
  foreach inst $beside {
    set fills [dict get $decap_fill [[$inst getMaster] getName]]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set index 0
    foreach master $fills {
      set fill [odb::dbInst_create $block [find_master $master] ${name}_plain$index]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      incr x [[$fill getMaster] getWidth]
      incr index
    }
  }
  puts "spares: [llength $beside] decoupling cells beside spares replaced by plain fill"
  return [llength $beside]
}
