# Scan insertion by database edits

# Plain flops and their scan twins
# D, CLK, RESET_B, Q and Q_N keep their names in the twin.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no library cell $name" }
  return $master
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

# swapMaster needs equal pin counts, so the twin is made anew under the same name and wiring
proc replace_master {block inst master} {
  set name [$inst getName]
  set wiring {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { lappend wiring [[$iterm getMTerm] getName] $net }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $wiring {
    [$twin findITerm $pin] connect $net
  }
  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus $status
  return $twin
}

proc scan_swap {enable_port} {
  global scan_twins
  set block [ord::get_db_block]
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [replace_master $block $inst [find_master [dict get $scan_twins $name]]]
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# Clock port behind a clock pin, through buffers, inverters and clock gates. A level whose clocks
# start inside it (the top's gate trio and ring mux) names those cells in scan_clock_sources, and
# the tracing stops at the first one.
set scan_clock_sources {}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    foreach pattern $::scan_clock_sources {
      if {[string match $pattern [$inst getName]]} { return [$inst getName] }
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin\_scan"]
    $iterm connect $net
  }
  return $net
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

proc place_beside {new reference} {
  lassign [$reference getLocation] x y
  $new setLocation $x $y
  $new setPlacementStatus PLACED
}

# Serpentine order over horizontal bands, so that consecutive flops are neighbours
proc location_order {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

# Clock of a scan flop, as the first pattern of the clock order that its clock root matches
proc clock_domain {inst clock_order} {
  set root [clock_root [$inst findITerm CLK]]
  foreach pattern $clock_order {
    if {[string match $pattern $root]} { return $pattern }
  }
  error "scan flop [$inst getName] is clocked from '$root', not one of $clock_order"
}

# Every scan flop goes into one of the chains. Each chain runs through the clocks in the given order,
# has a lockup latch where it changes clock, and never ends inside a synchronizer. Chain k uses the
# ports numbered first_port + k.
proc scan_stitch {chains clock_order in_pattern out_pattern synchronizers band lockup tie buffer {first_port 0}} {
  set block [ord::get_db_block]
  set scan_masters [lmap {plain twin} $::scan_twins { set twin }]

  set domains [dict create]
  foreach clock $clock_order { dict set domains $clock {} }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    dict lappend domains [clock_domain $inst $clock_order] $inst
  }

  set ordered {}
  foreach clock $clock_order {
    lappend ordered {*}[location_order [dict get $domains $clock] $band]
  }
  set total [llength $ordered]
  if {$total < $chains} { error "only $total scan flops for $chains chains" }
  set length [expr {($total + $chains - 1) / $chains}]

  set tie_master [find_master $tie]
  set lockup_master [find_master $lockup]
  set buffer_master [find_master $buffer]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # A chain that would end inside a synchronizer ends on the last flop before it instead
    set last [llength $members]
    while {$last > 0 && [in_synchronizer [lindex $members [expr {$last - 1}]] $synchronizers]} { incr last -1 }
    if {$last == 0} { error "chain $chain holds only synchronizer flops" }
    if {$last < [llength $members]} {
      set keep [lindex $members [expr {$last - 1}]]
      set members [concat [lreplace $members [expr {$last - 1}] [expr {$last - 1}]] [list $keep]]
    }

    set port [expr {$first_port + $chain}]
    set source [port_net $block [format $in_pattern $port]]
    set source_clock ""
    set source_inst ""
    foreach inst $members {
      set clock [clock_domain $inst $clock_order]
      if {$source_clock ne "" && $clock ne $source_clock} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        set latch_out [new_net $block "scan_lockup_${chain}_${lockups}_q"]
        set high [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${lockups}_tie"]
        set high_net [new_net $block "scan_lockup_${chain}_${lockups}_high"]
        [$high findITerm L_HI] connect $high_net
        [$latch findITerm RESET_B] connect $high_net
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$source_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_out
        place_beside $latch $source_inst
        place_beside $high $source_inst
        set source $latch_out
        incr lockups
      }
      [$inst findITerm SCD] connect $source
      set source [output_net $block $inst Q]
      set source_clock $clock
      set source_inst $inst
    }

    # The RTL ties the scan output low, so the tie goes and a buffer drives the port from the chain's end
    set out_port [$block findBTerm [format $out_pattern $port]]
    set old_net [$out_port getNet]
    set out_net [new_net $block "scan_out_chain_$chain"]
    $out_port connect $out_net
    set drive [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$drive findITerm A] connect $source
    [$drive findITerm X] connect $out_net
    place_beside $drive $source_inst
    remove_if_unread $block $old_net

    puts "scan: chain $chain has [llength $members] flops, ends on [$source_inst getName]"
  }
  puts "scan: $total flops in $chains chains, $lockups lockup latches"
}

proc in_synchronizer {inst prefixes} {
  set name [$inst getName]
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0} { return 1 }
  }
  return 0
}

proc remove_if_unread {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}
