# Threshold ECO, second step: routing of the changed nets alone, in a scratch database
# The router would also move other nets' wires, so every net outside the change is made special here,
# its wires turned into fixed shapes. Only the changed nets' wiring is taken from this database.

source $::env(TOP_SETTINGS)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(MEMORY_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

set changed {}
set handle [open $::env(CHANGED_NETS)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line]} {
    dict set changed [string map {[ \\[ ] \\]} [lindex $line 0]] 1
  }
}
close $handle

# Pins shut in by other wires
# The base routed over the spares' open pins. Where wires on Metal1, Metal2 or Via1 shut in a pin that
# the change connects, a probe run of this step lists the pin, and this run releases the nets whose
# wires lie over it: they keep their wires, and the router may move them to make way.
set blocked {}
if {[file exists $::env(BLOCKED_PINS)]} {
  set handle [open $::env(BLOCKED_PINS)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line]} {
      lappend blocked [lindex $line 0]
    }
  }
  close $handle
}

set pin_boxes {}
foreach pin $blocked {
  lassign [split $pin /] inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin]
}

proc over_pin {shape} {
  foreach box $::pin_boxes {
    lassign $box x0 y0 x1 y1 pin
    if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
      return $pin
    }
  }
  return ""
}

set released {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {![llength $pin_boxes]} break
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2}} continue
    set pin [over_pin $shape]
    if {$pin ne ""} {
      if {[$net getSigType] eq "CLOCK"} {
        error "threshold ECO: clock net [$net getName] shuts in $pin; the cell plan must take another spare"
      }
      dict set released [$net getName] $pin
      break
    }
  }
}
set out [open $::env(RESULTS)/released_nets.txt w]
dict for {net_name pin} $released {
  puts "threshold ECO: [string map {\\ {}} $net_name] is released, since its wire lies over $pin"
  puts $out "[string map {\\ {}} $net_name] $pin"
}
close $out

# Held nets
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $released [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "threshold ECO: $held nets held as $shapes fixed shapes, [dict size $changed] nets to route"

# Routes
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
global_route -congestion_report_file $::env(BUILD_DIR)/eco_route.congestion.rpt
set route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]

# The probe run lists the pins that the router finds no way into
# The step that finds ways into pins ignores other nets' wires, so the probe asks the router itself.
if {$::env(ECO_PROBE)} {
  set status [catch {tee -variable access_log "detailed_route $route_args"} message]
  set out [open $::env(BLOCKED_PINS) w]
  set count 0
  foreach line [split $access_log "\n"] {
    if {[regexp {No access point for (\S+)/(\S+) } $line -> inst_name pin_name]} {
      puts $out "$inst_name/$pin_name"
      incr count
    }
  }
  close $out
  puts "threshold ECO: $count pins shut in"
  if {$status && $count == 0} {
    error "threshold ECO: pin access failed without naming a pin: $message"
  }
  exit
}

detailed_route {*}$route_args -output_drc $::env(BUILD_DIR)/eco_route.drc.rpt

set unrouted {}
dict for {net_name flag} $changed {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $net_name
  }
}
if {[llength $unrouted]} {
  error "threshold ECO: changed nets left without wires: $unrouted"
}

# Only the routed nets are written: the fixed shapes go, since DEF can't give some of them as paths
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(RESULTS)/eco_route_scratch.def
