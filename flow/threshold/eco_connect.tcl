# Threshold ECO, first step: the cell plan's connections on the base's routed top
# No cell is added, moved or resized. Each net whose pins change loses its wires, and the list of
# those nets is written for the routing step and the frozen table.

source $::env(TOP_SETTINGS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_net {name} {
  return [$::block findNet [db_name $name]]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]
                || ![string match sg13g2_* $master]}]
}

# Cell plan
set plan_rows {}
set gate_rows {}
set handle [open $::env(CELL_PLAN)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "gate"} {
    lappend gate_rows [lrange $line 1 end]
  } else {
    lappend plan_rows $line
  }
}
close $handle
puts "cell plan: [llength $plan_rows] spares, [llength $gate_rows] gated compare outputs"

# The compare outputs, by query
# A net of the threshold's cone is a compare output when every lock_threshold bit reaches it and no
# input of its driver is reached by them all. The cone stops at registers and macros.
set threshold_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  set net [find_net "u_ring.settings\[[expr {256 + $bit}]\]"]
  if {$net eq "NULL"} {
    error "threshold ECO: no net for lock_threshold bit $bit"
  }
  dict set support [$net getName] [list $bit]
  lappend threshold_bits [$net getName]
}

set frontier $threshold_bits
set cone_gates {}
while {[llength $frontier]} {
  set next {}
  foreach net_name $frontier {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} continue
      set inst_name [$inst getName]
      if {[dict exists $cone_gates $inst_name]} continue
      dict set cone_gates $inst_name 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [[$out getNet] getName]
        }
      }
    }
  }
  set frontier $next
}

# Support in topological order: a gate is taken once all its inputs inside the cone are known
set pending [dict keys $cone_gates]
set progress 1
while {[llength $pending] && $progress} {
  set progress 0
  set waiting {}
  foreach inst_name $pending {
    set inst [$block findInst $inst_name]
    set bits {}
    set ready 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set in_name [[$iterm getNet] getName]
      if {[dict exists $support $in_name]} {
        set bits [concat $bits [dict get $support $in_name]]
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [dict exists $cone_gates [[$driver getInst] getName]]} {
        set ready 0
        break
      }
    }
    if {!$ready} {
      lappend waiting $inst_name
      continue
    }
    set bits [lsort -unique -integer $bits]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        dict set support [[$out getNet] getName] $bits
        dict set driven_by [[$out getNet] getName] $inst_name
      }
    }
    set progress 1
  }
  set pending $waiting
}
if {[llength $pending]} {
  error "threshold ECO: the threshold's cone has a loop through [lindex $pending 0]"
}

set compare_outputs {}
dict for {net_name bits} $support {
  if {[llength $bits] != 16 || ![dict exists $driven_by $net_name]} continue
  set inst [$block findInst [dict get $driven_by $net_name]]
  set inputs_full 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set in_name [[$iterm getNet] getName]
    if {[dict exists $support $in_name] && [llength [dict get $support $in_name]] == 16} {
      set inputs_full 1
    }
  }
  if {!$inputs_full} {
    lappend compare_outputs [plain_name $net_name]
  }
}
set planned [lsort [lmap row $gate_rows {lindex $row 0}]]
puts "compare outputs found: [lsort $compare_outputs], planned: $planned"
if {[lsort $compare_outputs] ne $planned} {
  error "threshold ECO: the routed netlist's compare outputs differ from the cell plan's"
}

# Connections
set changed {}
set untouched {}
proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

proc plan_net {name} {
  set net [find_net $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match threshold_* $name]} {
    error "threshold ECO: the cell plan names $name, which the base does not hold"
  }
  return [odb::dbNet_create $::block $name]
}

foreach row $gate_rows {
  lassign $row compare gated
  set compare_net [find_net $compare]
  set gated_net [plan_net $gated]
  set moved 0
  foreach iterm [$compare_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $gated_net
    puts "gate: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from $compare to $gated"
    incr moved
  }
  if {$moved == 0} {
    error "threshold ECO: $compare has no load to gate"
  }
  mark_changed $compare_net
  mark_changed $gated_net
}

foreach row $plan_rows {
  set pins [lassign $row inst_name function]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "threshold ECO: no spare $inst_name"
  }
  $inst setDoNotTouch 0
  foreach pin $pins {
    lassign [split $pin =] pin_name net_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "threshold ECO: $inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![$iterm isOutputSignal] && ![string match *_tie* [$old getName]] && ![string match spare_* [$old getName]]} {
        error "threshold ECO: input $inst_name/$pin_name is on [$old getName], not on a tie"
      }
      if {[$old isDoNotTouch]} {
        dict set ::untouched [$old getName] 1
        $old setDoNotTouch 0
      }
      mark_changed $old
      $iterm disconnect
    }
    set net [plan_net $net_name]
    if {[$net isDoNotTouch]} {
      dict set ::untouched [$net getName] 1
      $net setDoNotTouch 0
    }
    $iterm connect $net
    mark_changed $net
  }
  $inst setDoNotTouch 1
}
dict for {net_name flag} $untouched {
  [$block findNet $net_name] setDoNotTouch 1
}

# Wires of the changed nets go; a net left with its driver alone keeps no wire
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set out [open $::env(RESULTS)/changed_nets.txt w]
foreach net_name [lsort [dict keys $changed]] {
  set net [$block findNet $net_name]
  puts $out "[plain_name $net_name] [llength [$net getITerms]]"
}
close $out
puts "threshold ECO: [dict size $changed] nets change"

# DEF carries no dont_touch, so the routed database takes the list of marked cells and nets from here
set out [open $::env(RESULTS)/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out

write_db $::env(RESULTS)/eco_connect.odb
write_def $::env(RESULTS)/eco_connect.def
