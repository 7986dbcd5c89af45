# West-east track budget of the band at every cut, from the floorplan with its grid

source $::env(TOP_SETTINGS)
source [file join [file dirname [info script]] common.tcl]

read_design_views
read_db $::env(RESULTS)/grid.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set band_y0 [um [$core yMin]]
set partitions [instances_of $partition_master]
set memories [instances_of $memory_master]
set band_y1 [tcl::mathfunc::min {*}[lmap inst $partitions { lindex [inst_box $inst] 1 }]]
set band_height [expr {$band_y1 - $band_y0}]
set die_width [um [[$block getDieArea] xMax]]

# The shared logic sits between the memories, so every net from a partition runs to the hub's centre
set hub_x [expr {([lindex [inst_box [lindex $memories 0]] 2] + [lindex [inst_box [lindex $memories 1]] 0]) / 2}]

# Where each net of the band ends: trio gates, partition south pins and side ports.
# A net of a partition or a side port also ends in the hub.
set ends [dict create]
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set x [expr {([lindex [inst_box $inst] 0] + [lindex [inst_box $inst] 2]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict lappend ends [[$iterm getNet] getName] $x
  }
}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lassign [iterm_box $iterm] x0 y0 x1 y1
    if {abs($y0 - $band_y1) > 2.0} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [is_clock_gate $driver]} continue
    dict lappend ends [[$iterm getNet] getName] [expr {($x0 + $x1) / 2}] $hub_x
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x > 1.0 && $x < $die_width - 1.0} continue
  dict lappend ends [[$bterm getNet] getName] $x $hub_x
}
set spans {}
dict for {net xs} $ends {
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Cuts: between every two places where the supply or the demand changes
set edges [list 0.0 $die_width $hub_x]
foreach inst [concat $memories $partitions] {
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend edges $x0 $x1
}
foreach inst $partitions {
  lappend edges {*}[south_pin_span $inst $band_y1]
}
set edges [lsort -real -unique $edges]

# Free length of a vertical line across the band on one layer
proc free_length {layer x} {
  global band_y0 band_y1 memories memory_halo
  set spacing [um [$layer getSpacing]]
  set blocked {}
  foreach inst $memories {
    lassign [inst_box $inst] x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} continue
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list $y0 [expr {$y1 + $memory_halo}]]
        break
      }
    }
  }
  set power 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lassign [box_um $box] x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y1 < $band_y0 || $y0 > $band_y1} continue
        lappend blocked [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
        set power [expr {$power + $y1 - $y0 + 2 * $spacing}]
      }
    }
  }
  set free [expr {$band_y1 - $band_y0}]
  set reach $band_y0
  foreach span [lsort -real -index 0 $blocked] {
    set from [expr {max([lindex $span 0], $reach)}]
    set to [expr {min([lindex $span 1], $band_y1)}]
    if {$to > $from} {
      set free [expr {$free - ($to - $from)}]
      set reach $to
    }
  }
  return [list [expr {max($free, 0.0)}] $power]
}

set layers [lmap name $budget_layers { $tech findLayer $name }]
set rows {}
set worst ""
for {set i 1} {$i < [llength $edges]} {incr i} {
  set x0 [lindex $edges [expr {$i - 1}]]
  set x1 [lindex $edges $i]
  if {$x1 - $x0 < 1.0} continue
  set x [expr {($x0 + $x1) / 2}]

  set nets 0
  foreach span $spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} { incr nets }
  }

  set under "rows"
  foreach inst $memories {
    lassign [inst_box $inst] mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1} { set under "memory [$inst getName]" }
  }

  # Band height that this cut needs: tracks grow with the height, less the power share and the memory
  set tracks {}
  set fixed 0.0
  set slope 0.0
  foreach layer $layers {
    set pitch [um [$layer getPitch]]
    lassign [free_length $layer $x] free power
    lappend tracks [expr {int($free / $pitch)}]
    set blocked_by_macro [expr {$band_height - $free - $power}]
    set fixed [expr {$fixed + $blocked_by_macro / $pitch}]
    set slope [expr {$slope + (1.0 - $power / $band_height) / $pitch}]
  }
  set total [tcl::mathop::+ {*}$tracks]
  set share [expr {$total > 0 ? double($nets) / $total : 1.0}]
  set needed [expr {($nets / $budget_through_share + $fixed) / $slope}]

  # A cut that looks like the one before it widens that one
  set previous [lindex $rows end]
  if {[llength $rows] && [lrange $previous 2 end-2] eq [list $under $nets {*}$tracks $total]} {
    lset rows end 1 $x1
    continue
  }
  lappend rows [list $x0 $x1 $under $nets {*}$tracks $total $share $needed]
  if {$worst eq "" || $share > [lindex $worst 7]} { set worst [lindex $rows end] }
}

# Table for the floorplan document
set out [open $::env(RESULTS)/reports/track_budget.rst w]
puts $out ".. Generated by 'make top-budget' from the floorplan database; do not edit by hand."
puts $out ""
puts $out [format "Band from y = %.2f to %.2f um (%.2f um), hub centre at x = %.2f um." \
  $band_y0 $band_y1 $band_height $hub_x]
puts $out [format "A cut meets the budget when its nets take at most %.0f%% of its tracks." \
  [expr {100 * $budget_through_share}]]
puts $out ""
set header [list "cut (x, um)" "under the cut" "nets" {*}$budget_layers "tracks" "used" "band needed (um)"]
set lines {}
foreach row $rows {
  lassign $row x0 x1 under nets
  set tracks [lrange $row 4 [expr {3 + [llength $layers]}]]
  lassign [lrange $row [expr {4 + [llength $layers]}] end] total share needed
  lappend lines [list [format "%.0f to %.0f" $x0 $x1] $under $nets {*}$tracks $total \
    [format "%.0f%%" [expr {100 * $share}]] [format "%.0f" $needed]]
}
set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach line $lines { set width [expr {max($width, [string length [lindex $line $column]])}] }
  lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
puts $out $rule
puts $out [string trimright [join [lmap text $header width $widths { format "%-*s" $width $text }] " "]]
puts $out $rule
foreach line $lines {
  puts $out [string trimright [join [lmap text $line width $widths { format "%-*s" $width $text }] " "]]
}
puts $out $rule
close $out

set worst_needed [tcl::mathfunc::max {*}[lmap row $rows { lindex $row end }]]
puts [format "Busiest cut: %.0f to %.0f um, %d nets on %d tracks; band needed %.1f um, band %.1f um" \
  [lindex $worst 0] [lindex $worst 1] [lindex $worst 3] [lindex $worst end-2] $worst_needed $band_height]
if {$worst_needed > $band_height} {
  error "the band is lower than its busiest cut needs"
}
