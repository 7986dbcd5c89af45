# Spare groups of a routed level against its spare list and settings

foreach path [list $::env(CHECK_DB) $::env(SPARE_LIST)] {
  if {![file isfile $path]} { error "missing input: $path" }
}
foreach path $::env(CHECK_SETTINGS) {
  if {![file isfile $path]} { error "missing input: $path" }
  source $path
}
foreach name {spare_cells spare_tie_low spare_tie_high spare_scan_enable spare_reach} {
  if {![info exists $name]} { error "the settings give no $name" }
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report {}
set fanout_limit 8

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc note {text} {
  lappend ::report $text
  puts $text
}

proc um {value} { expr {$value / double($::dbu)} }

# Spare list: group x y clock cells
set groups {}
set handle [open $::env(SPARE_LIST)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 5} { error "unparsed line in $::env(SPARE_LIST): $line" }
  lappend groups $line
}
close $handle
if {![llength $groups]} { error "no group in $::env(SPARE_LIST)" }

# Clock roots: a port of the clock's name, or a source instance that spare_clock_names maps to it
set root_names [expr {[info exists spare_clock_names] ? $spare_clock_names : {}}]

proc driver_inst {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set inst [driver_inst $net]
    if {$inst eq ""} { return "" }
    foreach {pattern name} $::root_names {
      if {[string match $pattern [$inst getName]]} { return $name }
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Port behind a net, through buffers
proc port_behind {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set inst [driver_inst $net]
    if {$inst eq "" || [$inst findITerm A] eq "NULL" || [llength [$inst getITerms]] > 4} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Scan chains of the level, from each scan input port through flops (SCD to Q) and lockup latches
# (D to Q), with the buffers and inverters of repair between them, as far as a scan output port

proc repeater_output {inst} {
  if {[llength [$inst getITerms]] > 4 || [$inst findITerm A] eq "NULL"} { return "" }
  foreach pin {X Y} {
    if {[$inst findITerm $pin] ne "NULL"} { return [[$inst findITerm $pin] getNet] }
  }
  return ""
}

# The next chain element after a net: {flop inst}, {latch inst}, {port name}, {partition name}, or {}
proc chain_next {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach out [$net getBTerms] {
      if {[string match scan_out* [$out getName]]} { return [list port [$out getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} { return [list partition [$inst getName]] }
        continue
      }
      if {$pin eq "SCD"} { return [list flop $inst] }
      if {$pin eq "D" && [$inst findITerm GATE_N] ne "NULL"} { return [list latch $inst] }
      set output [repeater_output $inst]
      if {$output ne ""} { lappend queue $output }
    }
  }
  return {}
}

set on_chain [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set chain [$bterm getName]
  set members {}
  set net [$bterm getNet]
  set ended ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_next $net] kind element
    if {$kind eq "flop" || $kind eq "latch"} {
      if {$kind eq "flop"} { lappend members [$element getName] }
      set net [[$element findITerm Q] getNet]
      continue
    }
    set ended $element
    break
  }
  if {[string match scan_out* $ended]} {
    foreach member $members { dict set on_chain $member "$chain to $ended" }
  }
  puts [format "chain from %s: %d flops, ends at %s" $chain [llength $members] [expr {$ended eq "" ? "no port" : $ended}]]
}

# Each group
set kinds [dict create]
set spare_count 0
foreach group $groups {
  lassign $group name x y clock cells
  set cells [split $cells ,]
  set planned {}
  foreach {cell master} $spare_cells { lappend planned $cell $master }
  foreach cell $cells {
    if {![dict exists $planned $cell] && ![string match tie* $cell]} { fail "group $name lists cell $cell, which the plan has not" }
  }
  foreach {cell master} $planned {
    if {$cell ni $cells} { fail "group $name lacks planned cell $cell" }
  }
  foreach cell $cells {
    set inst [$block findInst spare_${name}_$cell]
    if {$inst eq "NULL"} {
      fail "spare_${name}_$cell is missing"
      continue
    }
    incr spare_count
    set master [$inst getMaster]
    if {[dict exists $planned $cell] && [$master getName] ne [dict get $planned $cell]} {
      fail "spare_${name}_$cell is [$master getName], planned [dict get $planned $cell]"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      fail "spare_${name}_$cell is not placed ([$inst getPlacementStatus])"
      continue
    }
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

    # Ties
    if {[string match tie* $cell]} {
      if {![$inst isDoNotTouch]} { fail "tie spare_${name}_$cell is not dont_touch" }
      continue
    }
    set kind [$master getName]
    dict lappend kinds $kind $centre

    if {![$master isSequential]} {
      if {![$inst isDoNotTouch]} { fail "gate spare_${name}_$cell is not dont_touch" }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          set tie [driver_inst [$iterm getNet]]
          if {$tie eq "" || [[$tie getMaster] getName] ne $spare_tie_low} {
            fail "input $pin of spare_${name}_$cell is not tied low"
          }
        } elseif {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net ne "NULL" && ([sink_count $net] || [llength [$net getBTerms]])} {
            fail "output $pin of spare_${name}_$cell drives [sink_count $net] pins"
          }
        }
      }
      continue
    }

    # Flops: data low, reset high, enable from the scan enable port, clock from a leaf of the planned
    # clock, and on a chain
    set pins [dict create]
    foreach iterm [$inst getITerms] { dict set pins [[$iterm getMTerm] getName] $iterm }
    foreach {pin tie_master} [list D $spare_tie_low RESET_B $spare_tie_high] {
      set tie [driver_inst [[dict get $pins $pin] getNet]]
      if {$tie eq "" || [[$tie getMaster] getName] ne $tie_master} {
        fail "$pin of spare_${name}_$cell is not tied to a $tie_master"
      }
    }
    if {[port_behind [[dict get $pins SCE] getNet]] ne $spare_scan_enable} {
      fail "SCE of spare_${name}_$cell does not come from $spare_scan_enable"
    }
    set clock_pin [dict get $pins CLK]
    set leaf [$clock_pin getNet]
    set leaf_driver [driver_inst $leaf]
    if {$leaf eq "NULL" || $leaf_driver eq "" || [[$leaf_driver getMaster] isSequential]} {
      fail "CLK of spare_${name}_$cell hangs on no clock buffer"
    } else {
      set root [clock_of $clock_pin]
      if {$root ne $clock} { fail "spare_${name}_$cell is clocked from '$root', planned $clock" }
      if {[sink_count $leaf] > $fanout_limit} {
        fail "the clock leaf [$leaf getName] of spare_${name}_$cell has [sink_count $leaf] sinks"
      }
    }
    if {![dict exists $on_chain [$inst getName]]} {
      fail "spare_${name}_$cell is on no scan chain"
    } else {
      note [format "spares: spare_%s_%s on %s, leaf %s (%d sinks) of %s, chain %s" $name $cell $clock \
        [$leaf getName] [sink_count $leaf] [$leaf_driver getName] [dict get $on_chain [$inst getName]]]
    }
  }
}

# Plain fill beside every spare
set edges [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  dict set edges [$box yMin],[$box xMin] [$inst getName]
  dict set edges [$box yMin],[$box xMax] [$inst getName]
}
set decaps 0
foreach inst [$block getInsts] {
  if {![string match *decap* [[$inst getMaster] getName]]} continue
  incr decaps
  set box [$inst getBBox]
  foreach key [list [$box yMin],[$box xMax] [$box yMin],[$box xMin]] {
    if {[dict exists $edges $key]} { fail "decoupling cell [$inst getName] abuts [dict get $edges $key]" }
  }
}

# Reach: every register and memory pin has each kind of spare within the planned distance
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} continue
  if {[$master isSequential] && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend points [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$master isBlock] && [string match RM_* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      lappend points [list [$inst getName]/[[$iterm getMTerm] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {![llength $points]} { fail "no register or memory pin found" }
set worst {0 {} {}}
foreach {kind centres} $kinds {
  foreach point $points {
    lassign $point point_name px py
    set nearest ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > [lindex $worst 0]} { set worst [list $nearest $point_name $kind] }
  }
}
set reach [um [lindex $worst 0]]
note [format "spares: the farthest point is %s, %.1f um from the nearest %s spare (planned %.1f um)" \
  [lindex $worst 1] $reach [lindex $worst 2] $spare_reach]
if {$reach > $spare_reach} {
  fail [format "%s is %.1f um from the nearest %s spare, over the planned %.1f um" [lindex $worst 1] $reach \
    [lindex $worst 2] $spare_reach]
}

set level [$block getName]
set file $::env(CHECK_REPORT)
file mkdir [file dirname $file]
set out [open $file w]
puts $out "Spare groups of $level in [file normalize $::env(CHECK_DB)]"
puts $out ""
foreach line $report { puts $out $line }
foreach line $failures { puts $out "FAIL: $line" }
if {[llength $failures]} {
  set verdict "spares $level: FAIL ([llength $failures] faults)"
} else {
  set verdict [format "spares %s: PASS (%d groups, %d cells, %d registers and memory pins within %.1f um, %d decoupling cells, none beside a spare)" \
    $level [llength $groups] $spare_count [llength $points] $reach $decaps]
}
puts $out $verdict
close $out
puts $verdict
if {[llength $failures]} { exit 1 }
