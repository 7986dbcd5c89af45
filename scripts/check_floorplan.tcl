# Holds a placed partition and its flow settings to the floorplan and scan targets

source $::env(CHECK_SETTINGS)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc um {value} { expr {$value / double($::dbu)} }

proc inst_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Utilization
# The placed cells must leave room for the tree and repairs inside the target, and must not fall
# far below it, which would mean an outline sized for another netlist.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } elseif {![[$inst getMaster] isFiller]} {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$utilization > $target_util || $utilization < $target_util - 0.12} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($target_util - 0.12)}] [expr {100 * $target_util}]]
}

# Macros
set banks {}
set accumulators {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $dwell_bank} { lappend banks $inst }
  if {$name eq $accumulator} { lappend accumulators $inst }
}
if {[llength $banks] != 2 || [llength $accumulators] != 2} {
  fail "expected two dwell banks and two accumulator memories"
}

set row_height [expr {round(3.78 * $dbu)}]
foreach inst $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "dwell bank [$inst getName] has orientation [$inst getOrient], so its pins do not face south"
  }
  if {[$core yMax] - [$box yMax] >= $row_height} {
    fail "dwell bank [$inst getName] is not at the north edge of the core"
  }
  if {[$box xMin] != [$core xMin] && [$core xMax] - [$box xMax] >= [expr {round(0.48 * $dbu)}]} {
    fail "dwell bank [$inst getName] is not in a corner"
  }
}

set stack [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $accumulators]
if {[llength $stack] == 2} {
  lassign $stack lower upper
  if {[$lower getOrient] ne "MX"} {
    fail "lower accumulator memory [$lower getName] has orientation [$lower getOrient], not MX (pins up)"
  }
  if {[$upper getOrient] ne "R0"} {
    fail "upper accumulator memory [$upper getName] has orientation [$upper getOrient], not R0 (pins down)"
  }
  foreach inst $stack {
    if {[[$inst getBBox] xMin] != [$core xMin]} { fail "accumulator memory [$inst getName] is not on the west edge" }
  }
  if {[[$lower getBBox] yMin] != [$core yMin]} { fail "lower accumulator memory is not on the south edge" }
  set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {$channel < $accumulator_channel} {
    fail [format "channel between the accumulator memories is %.1f um, under %.1f um" $channel $accumulator_channel]
  }
}

# Keep-outs
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro [concat $banks $accumulators] {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {$intruders < 5} { puts "cell [$inst getName] within the halo of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders} { fail "$intruders cells lie within $macro_halo um of a macro" }

# Pins and layers
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
if {$top_signal_level > [[$tech findLayer Metal5] getRoutingLevel]} {
  fail "signal routing reaches $max_signal_layer, above Metal5"
}
set north_names {}
set south_xs {}
foreach bterm [$block getBTerms] {
  foreach pattern $north_pins {
    if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} { lappend north_names [$bterm getName] }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "TopMetal1"} { fail "supply pin $name on $layer, not TopMetal1" }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} { fail "pin $name on $layer, above $max_signal_layer" }
      if {$name in $north_names} {
        if {[$box yMax] != [$die yMax]} { fail "pin $name is not on the north edge" }
      } elseif {[$box yMin] != [$die yMin]} {
        fail "pin $name is not on the south edge"
      } else {
        lappend south_xs [$box xMin] [$box xMax]
      }
    }
  }
  if {$supply && ![llength [$bterm getBPins]]} { fail "supply port $name has no pin" }
}

# The south pins keep to their span at the east end, which the top's memory places rely on
if {[llength $south_xs]} {
  set span_end [expr {[$die xMax] - round(($core_margin_x + $south_east_margin) * $dbu)}]
  set span_begin [expr {$span_end - round($south_span * $dbu)}]
  set west [tcl::mathfunc::min {*}$south_xs]
  set east [tcl::mathfunc::max {*}$south_xs]
  if {$west < $span_begin - $dbu || $east > $span_end + $dbu} {
    fail [format "south pins lie from x = %.1f to %.1f um, outside the span %.1f to %.1f um" \
      [um $west] [um $east] [um $span_begin] [um $span_end]]
  }
}

# Scan chains
set handle [open $::env(CHECK_SYNCHRONIZERS)]
set synchronizers [split [string trim [read $handle]] "\n"]
close $handle

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} { fail "flop [$inst getName] ($master) is not a scan flop" }
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL"} { fail "no port scan_out\[$chain\]"; continue }
  set net [$out getNet]
  set members {}
  set lockups 0
  set lockup_places {}
  set reached 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    set start 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} { set start 1 }
    }
    if {$start} { set reached 1; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend members $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[[$inst getMaster] getName] eq $lockup_latch} {
      incr lockups
      lappend lockup_places [llength $members]
      set net [[$inst findITerm D] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  if {!$reached} { fail "chain $chain does not lead from scan_out\[$chain\] back to scan_in\[$chain\]"; continue }

  set members [lreverse $members]
  lappend lengths [llength $members]
  set changes 0
  set previous -1
  foreach inst $members {
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} continue
    if {[dict get $scan_flops $name]} { fail "flop $name is in two chains" }
    dict set scan_flops $name 1
    set order [lsearch $scan_clock_order [clock_of $inst]]
    if {$order < 0} { fail "flop $name has no clock of [join $scan_clock_order {, }]" }
    if {$order < $previous} { fail "chain $chain goes back to an earlier clock at $name" }
    if {$previous >= 0 && $order != $previous} { incr changes }
    set previous $order
  }
  if {$changes != $lockups} { fail "chain $chain changes clock $changes times but has $lockups lockup latches" }
  set last [lindex $members end]
  foreach prefix $synchronizers {
    if {[string first "$prefix." [$last getName]] == 0} { fail "chain $chain ends in synchronizer $prefix" }
  }
  puts "floorplan: chain $chain has [llength $members] flops and $lockups lockup latches"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} { fail "$unchained scan flops are on no chain" }
if {[llength $lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > max(2, $longest / 50)} { fail "chains are unbalanced, $shortest to $longest flops" }
}

puts [format "floorplan: utilization %.1f%%, %d scan flops, %d chains" [expr {100 * $utilization}] \
  [dict size $scan_flops] [llength $lengths]]
if {[llength $failures]} {
  puts "floorplan: [llength $failures] failures"
  exit 1
}
puts "floorplan: all targets held"
