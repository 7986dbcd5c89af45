# Spare groups of a routed level against its spare list and settings, and the used spares of an ECO
# against its cell plan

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
set plan_path [expr {[info exists ::env(CELL_PLAN)] ? $::env(CELL_PLAN) : ""}]
set base_def [expr {[info exists ::env(CHECK_BASE_DEF)] ? $::env(CHECK_BASE_DEF) : ""}]
foreach path [list $plan_path $base_def] {
  if {$path ne "" && ![file isfile $path]} { error "missing input: $path" }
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

# Cell plan rows (instance, function, pin=net pairs) and gate rows (compare net, gated net)
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc plain_name {name} { string map {\\[ [ \\] ]} $name }

set plan [dict create]
set gates {}
if {$plan_path ne ""} {
  set handle [open $plan_path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "gate"} {
      if {[llength $line] != 3} { error "unparsed line in $plan_path: $line" }
      lappend gates [lrange $line 1 2]
      continue
    }
    set pins [dict create]
    foreach pair [lrange $line 2 end] {
      if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} { error "unparsed pin in $plan_path: $pair" }
      dict set pins $pin $net
    }
    if {[llength $line] < 3 || [dict exists $plan [lindex $line 0]]} { error "unparsed line in $plan_path: $line" }
    dict set plan [lindex $line 0] [list [lindex $line 1] $pins]
  }
  close $handle
  if {![dict size $plan]} { error "no spare in $plan_path" }
}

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

# A used spare: every pin of its plan row on exactly its net, every other input still tied low and
# every other output open
proc check_used {inst row} {
  lassign $row function pins
  set name [$inst getName]
  if {![$inst isDoNotTouch]} { fail "used spare $name is not dont_touch" }
  foreach pin [dict keys $pins] {
    if {[$inst findITerm $pin] eq "NULL"} { fail "$name has no pin $pin, which the cell plan connects" }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[dict exists $pins $pin]} {
      set planned [dict get $pins $pin]
      set actual [expr {$net eq "NULL" ? "no net" : [plain_name [$net getName]]}]
      if {$actual ne $planned} { fail "pin $pin of $name is on $actual, planned $planned" }
    } elseif {[$iterm isInputSignal]} {
      set tie [driver_inst $net]
      if {$tie eq "" || [[$tie getMaster] getName] ne $::spare_tie_low} {
        fail "input $pin of $name is not in the cell plan and not tied low"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([sink_count $net] || [llength [$net getBTerms]])} {
      fail "output $pin of $name is not in the cell plan and drives [sink_count $net] pins"
    }
  }
  note "spares: $name used as $function, [join [lmap {pin net} $pins {string cat $pin = $net}]]"
}

# Each group
set kinds [dict create]
set left [dict create]
set spare_count 0
set used_count 0
set listed {}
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
    lappend listed spare_${name}_$cell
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

    # Used spares
    if {[dict exists $plan [$inst getName]]} {
      if {![string match tie* $cell]} { dict lappend kinds [$master getName] $centre }
      check_used $inst [dict get $plan [$inst getName]]
      incr used_count
      continue
    }

    # Ties
    if {[string match tie* $cell]} {
      if {![$inst isDoNotTouch]} { fail "tie spare_${name}_$cell is not dont_touch" }
      continue
    }
    set kind [$master getName]
    dict lappend kinds $kind $centre
    dict lappend left $kind $centre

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

# Nets of the cell plan
# A net that a planned output drives holds the plan's pins alone, and the loads of its compare net if
# it is a gated net. With the base's DEF the gated net must hold exactly the compare net's loads there.
set planned_pins [dict create]
set planned_drivers [dict create]
dict for {inst_name row} $plan {
  if {[$block findInst $inst_name] eq "NULL"} {
    fail "the cell plan names $inst_name, which the layout has not"
    continue
  }
  if {$inst_name ni $listed} { fail "the cell plan names $inst_name, which the spare list has not" }
  dict for {pin net} [lindex $row 1] {
    dict lappend planned_pins $net $inst_name/$pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isOutputSignal]} { dict set planned_drivers $net $inst_name/$pin }
  }
}

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] { lappend pins [plain_name [$bterm getName]] }
  return $pins
}

# Pins of one net in a routed DEF, from its NETS section
proc def_net_pins {path name} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set at [expr {$start < 0 ? -1 : [string first "\n    - $name " $text $start]}]
  if {$at < 0} { error "no net $name in $path" }
  set pins {}
  set tokens [regexp -all -inline {\S+} [string range $text $at [string first ";" $text $at]]]
  for {set index 2} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq "+" || $token eq ";"} break
    if {$token eq "("} {
      set owner [lindex $tokens [incr index]]
      set pin [lindex $tokens [incr index]]
      lappend pins [expr {$owner eq "PIN" ? [plain_name $pin] : "[plain_name $owner]/$pin"}]
      incr index
    }
  }
  return $pins
}

set gated [dict create]
foreach gate $gates {
  lassign $gate compare target
  set compare_net [$block findNet [db_name $compare]]
  set target_net [$block findNet [db_name $target]]
  if {$compare_net eq "NULL" || $target_net eq "NULL"} {
    fail "the gate row names $compare and $target, which the layout does not both hold"
    continue
  }
  set plan_loads [expr {[dict exists $planned_pins $compare] ? [dict get $planned_pins $compare] : {}}]
  foreach iterm [$compare_net getITerms] {
    set pin [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni $plan_loads} { fail "load $pin of $compare was not moved to $target" }
  }
  set target_pins [expr {[dict exists $planned_pins $target] ? [dict get $planned_pins $target] : {}}]
  set moved {}
  foreach pin [pins_of $target_net] {
    if {$pin ni $target_pins} { lappend moved $pin }
  }
  dict set gated $target $moved
  if {![llength $moved]} { fail "$target holds no load of $compare" }
  if {$base_def ne ""} {
    set base_loads {}
    foreach pin [def_net_pins $base_def [db_name $compare]] {
      set inst [$block findInst [db_name [lindex [split $pin /] 0]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex [split $pin /] end]]}]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} continue
      lappend base_loads $pin
      if {$pin ni $moved} { fail "load $pin of $compare in the base is not on $target" }
    }
    foreach pin $moved {
      if {$pin ni $base_loads} { fail "$target holds $pin, which was no load of $compare in the base" }
    }
  }
  note "spares: the loads of $compare moved to $target: [join $moved]"
}

dict for {net driver} $planned_drivers {
  set db_net [$block findNet [db_name $net]]
  if {$db_net eq "NULL"} continue
  set allowed [concat [dict get $planned_pins $net] [expr {[dict exists $gated $net] ? [dict get $gated $net] : {}}]]
  foreach pin [pins_of $db_net] {
    if {$pin ni $allowed} { fail "$net holds $pin, which the cell plan does not connect" }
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
proc farthest {kinds points} {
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
  return $worst
}

set worst [farthest $kinds $points]
set reach [um [lindex $worst 0]]
note [format "spares: the farthest point is %s, %.1f um from the nearest %s spare (planned %.1f um)" \
  [lindex $worst 1] $reach [lindex $worst 2] $spare_reach]
if {$reach > $spare_reach} {
  fail [format "%s is %.1f um from the nearest %s spare, over the planned %.1f um" [lindex $worst 1] $reach \
    [lindex $worst 2] $spare_reach]
}

# The spares an ECO leaves have no planned reach, so theirs is only reported
if {[dict size $plan]} {
  set worst_left [farthest $left $points]
  note [format "spares: of the spares left, the farthest point is %s, %.1f um from the nearest %s spare" \
    [lindex $worst_left 1] [um [lindex $worst_left 0]] [lindex $worst_left 2]]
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
  set used [expr {[dict size $plan] ? [format ", %d used and %d gated net as %s gives" $used_count [llength $gates] \
    [file tail $plan_path]] : ""}]
  set verdict [format "spares %s: PASS (%d groups, %d cells%s, %d registers and memory pins within %.1f um, %d decoupling cells, none beside a spare)" \
    $level [llength $groups] $spare_count $used [llength $points] $reach $decaps]
}
puts $out $verdict
close $out
puts $verdict
if {[llength $failures]} { exit 1 }
