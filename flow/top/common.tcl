# Procedures shared by the top's layout steps

proc platform_file {path} {
  return [file join $::env(PLATFORM_DIR) $path]
}

proc read_design_views {} {
  read_lef [platform_file lef/sg13g2_tech.lef]
  read_lef [platform_file lef/sg13g2_stdcell.lef]
  read_lef $::env(MEMORY_LEF)
  read_lef $::env(PARTITION_LEF)
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
}

# Tracks on the cells' grid: 0.48 um across vertical layers, 0.42 um across horizontal ones
proc make_top_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc snap {value grid {mode round}} {
  return [expr "${mode}(\$value / \$grid) * \$grid"]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inst_box {inst} {
  return [box_um [$inst getBBox]]
}

proc iterm_box {iterm} {
  return [box_um [$iterm getBBox]]
}

proc gap_width {gap} {
  return [expr {[lindex $gap 1] - [lindex $gap 0]}]
}

# x range of the signal pins on a placed partition's south edge
proc south_pin_span {inst edge_y} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [iterm_box $iterm] x0 y0 x1 y1
    if {abs($y0 - $edge_y) < 2.0} { lappend xs $x0 $x1 }
  }
  if {![llength $xs]} { error "[$inst getName] has no pins on its south edge" }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# The port that drives a pin, through at most a few single-input cells
proc port_behind {iterm {depth 4}} {
  set net [$iterm getNet]
  while {$net ne "NULL" && $depth > 0} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [lindex $bterms 0] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
    incr depth -1
  }
  return ""
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}

# Rows are cut, not shrunk: the pieces west and east of each box are kept
proc remove_rows_in {boxes} {
  set block [ord::get_db_block]
  set piece 0
  foreach box $boxes {
    lassign [lmap value $box { dbu $value }] bx0 by0 bx1 by1
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMax] <= $by0 || [$rbox yMin] >= $by1 || [$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} continue
      set site [$row getSite]
      set step [$site getWidth]
      set orient [$row getOrient]
      set x0 [$rbox xMin]
      set x1 [$rbox xMax]
      set y [$rbox yMin]
      set name [$row getName]
      odb::dbRow_destroy $row
      set west [expr {($bx0 - $x0) / $step}]
      if {$west > 0} {
        odb::dbRow_create $block ${name}_[incr piece] $site $x0 $y $orient HORIZONTAL $west $step
      }
      set start [expr {$x0 + (($bx1 - $x0 + $step - 1) / $step) * $step}]
      set east [expr {($x1 - $start) / $step}]
      if {$east > 0} {
        odb::dbRow_create $block ${name}_[incr piece] $site $start $y $orient HORIZONTAL $east $step
      }
    }
  }
}

# Puts a cell on the row and site nearest to (x, y) and fixes it there
proc place_cell_near {inst x y} {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[dbu $x] < [$rbox xMin] || [dbu $x] > [$rbox xMax] - [[$inst getMaster] getWidth]} continue
    set distance [expr {abs([$rbox yMin] - [dbu $y])}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  if {$best eq ""} { error "no row near ($x, $y) for [$inst getName]" }
  set row [lindex $best 1]
  set rbox [$row getBBox]
  set step [[$row getSite] getWidth]
  set site_x [expr {[$rbox xMin] + (([dbu $x] - [$rbox xMin]) / $step) * $step}]
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [$rbox yMin]
  $inst setPlacementStatus FIRM
}

# The clock gates that drive a partition stand in a row just below its clock pins.
# Gates that drive no partition form the centre trio, next to the scan mux.
proc place_clock_structure {partitions band_top centre} {
  global partition_halo
  set placed {}
  foreach inst $partitions {
    set gates {}
    set xs {}
    foreach iterm [$inst getITerms] {
      if {![string match clk_* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set gate [driver_of $net]
      if {$gate eq "" || ![is_clock_gate $gate]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
      }
      lassign [iterm_box $iterm] x0 y0 x1 y1
      lappend gates [list [expr {($x0 + $x1) / 2}] $gate]
    }
    set gates [lsort -real -index 0 $gates]
    set middle [lindex $gates [expr {[llength $gates] / 2}] 0]
    set y [expr {$band_top - $partition_halo - 8.0}]
    set offset [expr {-12.0 * ([llength $gates] - 1) / 2}]
    foreach entry $gates {
      place_cell_near [lindex $entry 1] [expr {$middle + $offset}] $y
      lappend placed [lindex $entry 1]
      set offset [expr {$offset + 12.0}]
    }
  }

  set centre_gates {}
  set trunks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || $inst in $placed} continue
    lappend centre_gates $inst
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} { lappend trunks [$clock_pin getNet] }
  }
  set y [expr {[um [[[ord::get_db_block] getCoreArea] yMin]] + 30.0}]
  set offset [expr {-12.0 * ([llength $centre_gates] - 1) / 2}]
  foreach gate [lsort -command compare_names $centre_gates] {
    place_cell_near $gate [expr {$centre + $offset}] [expr {$y + 7.56}]
    set offset [expr {$offset + 12.0}]
  }

  # Scan mux that drives the trunk
  foreach net [lsort -unique $trunks] {
    set mux [driver_of $net]
    if {$mux ne ""} { place_cell_near $mux $centre $y }
  }
  foreach gate [concat $placed $centre_gates] {
    $gate setDoNotTouch 1
  }
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Worst and total negative slack of each clock's endpoints
proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-18s %10s %10s %10s %10s" clock setup_wns setup_tns hold_wns hold_tns]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set row [list $clock]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 100000 \
        -endpoint_path_count 1]
      set worst ""
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
      }
      if {$worst eq ""} {
        lappend row - [format %.3f $total]
      } else {
        lappend row [format %.3f $worst] [format %.3f $total]
      }
    }
    puts $out [format "%-18s %10s %10s %10s %10s" {*}$row]
  }
  close $out
  puts [read [open $file]]
}

proc report_cell_counts {file} {
  set counts [dict create]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
      continue
    } elseif {[$master isSequential]} {
      set kind sequential
    } elseif {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
      set kind buffer_inverter
    } else {
      set kind logic
    }
    dict incr counts $kind
    if {$kind ne "macro"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set out [open $file w]
  dict for {kind count} $counts { puts $out [format "%-16s %8d" $kind $count] }
  puts $out [format "%-16s %8.0f um2" cell_area [expr {$area / $dbu / $dbu}]]
  close $out
  puts [read [open $file]]
}
