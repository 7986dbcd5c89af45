# Threshold ECO, third step: the spliced layout as a database, with its rule and antenna checks

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(MEMORY_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# The base's dont_touch marks on spare gates and ties, which DEF does not carry
set handle [open $::env(DONT_TOUCH)]
set marked 0
foreach line [split [read $handle] "\n"] {
  if {![llength $line]} continue
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "threshold ECO: the spliced layout has no $kind $name"
  }
  $object setDoNotTouch 1
  incr marked
}
close $handle
puts "threshold ECO: $marked cells and nets marked dont_touch again"

# Rules, wiring and antennas over the whole layout
source tools/layout_hooks.tcl
source flow/common/checks.tcl
set report $::env(BUILD_DIR)/eco_route.drc.rpt
set wiring_faults [check_routed $report]
set violations [router_violations $report]
set antenna_nets [check_antennas -report_file $::env(BUILD_DIR)/eco_route.antenna.rpt]
puts "threshold ECO: $violations rule violations, $wiring_faults wiring faults, $antenna_nets antenna nets"
if {$violations || $wiring_faults || $antenna_nets} {
  error "threshold ECO: the spliced layout is not clean"
}

# Wire of each changed net
set out [open $::env(BUILD_DIR)/eco_nets.rpt w]
puts $out [format "%-34s %-24s %5s %9s" net driver loads wire_um]
set handle [open $::env(CHANGED_NETS)]
set total 0.0
foreach line [split [read $handle] "\n"] {
  if {![llength $line]} continue
  set net [$block findNet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  set driver -
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      incr loads
    }
  }
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / 1000.0}]
  }
  set total [expr {$total + $length}]
  puts $out [format "%-34s %-24s %5d %9.1f" [lindex $line 0] [string map {\\ {}} $driver] $loads $length]
}
close $handle
puts $out [format "%-34s %-24s %5s %9.1f" total - - $total]
close $out
puts [exec cat $::env(BUILD_DIR)/eco_nets.rpt]

write_db $::env(RESULTS)/eco_route.odb
