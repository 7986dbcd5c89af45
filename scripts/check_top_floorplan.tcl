# Holds the top's floorplan to its outline targets: the partition row, its channels and the memories
# between the partitions' south pin spans

source scripts/check_limits.tcl
source $::env(TOP_SETTINGS)

foreach path [list $::env(CHECK_DEF) $::env(PARTITION_LEF) $::env(MEMORY_LEF)] {
  if {![file isfile $path]} { error "missing input: $path" }
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(MEMORY_LEF)
read_lef $::env(PARTITION_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc um {value} { expr {$value / double($::dbu)} }

proc placed_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [[$inst getBBox] xMin] $inst] }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# Partition row
set partitions [placed_of $partition_master]
if {[llength $partitions] != $partition_count} {
  fail "expected $partition_count partitions, found [llength $partitions]"
}
set index 0
foreach inst $partitions {
  set expected "u_search$index"
  if {[$inst getName] ne $expected} { fail "[$inst getName] stands where $expected belongs, west to east" }
  set orient [expr {[lindex $partition_mirrored $index] ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orient} { fail "[$inst getName] has orientation [$inst getOrient], not $orient" }
  if {[[$inst getBBox] yMin] != [[[lindex $partitions 0] getBBox] yMin]} { fail "[$inst getName] is out of the row" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
  incr index
}

set widest 0.0
for {set i 1} {$i < [llength $partitions]} {incr i} {
  set west [lindex $partitions [expr {$i - 1}]]
  set east [lindex $partitions $i]
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set widest [expr {max($widest, $channel)}]
  puts [format "top floorplan: channel %s to %s %.2f um" [$west getName] [$east getName] $channel]
  if {$channel > $channel_limit + 1e-6} {
    fail [format "channel between %s and %s is %.2f um, over %.1f um" [$west getName] [$east getName] $channel $channel_limit]
  }
  if {$channel <= 0} { fail "[$west getName] and [$east getName] overlap" }
}

# Memories under the band, each between two south pin spans with its halo free of pins
set row_y [[[lindex $partitions 0] getBBox] yMin]
set spans {}
foreach inst $partitions {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {abs([$box yMin] - $row_y) < 2 * $dbu} { lappend xs [$box xMin] [$box xMax] }
  }
  if {![llength $xs]} { fail "[$inst getName] has no south pins"; continue }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set halo [expr {round($memory_halo * $dbu)}]
set memories [placed_of $memory_master]
if {[llength $memories] != 2} { fail "expected two top memories, found [llength $memories]" }
foreach inst $memories {
  set box [$inst getBBox]
  if {[$box yMax] > $row_y} { fail "[$inst getName] reaches into the partition row" }
  foreach span $spans {
    if {[lindex $span 1] > [$box xMin] - $halo && [lindex $span 0] < [$box xMax] + $halo} {
      fail [format "%s (x %.1f to %.1f um) lies under a south pin span (x %.1f to %.1f um) or within its halo" \
        [$inst getName] [um [$box xMin]] [um [$box xMax]] [um [lindex $span 0]] [um [lindex $span 1]]]
    }
  }
}

# Outline
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
if {[$die xMin] > [[[lindex $partitions 0] getBBox] xMin] || [[[lindex $partitions end] getBBox] xMax] > [$die xMax]} {
  fail "the partition row leaves the die"
}
puts [format "top floorplan: die %.2f x %.2f um, %.0f um2, widest channel %.2f um" \
  [um [$die dx]] [um [$die dy]] $die_area $widest]
if {[llength $failures]} {
  puts "top floorplan: [llength $failures] failures"
  exit 1
}
puts "top floorplan: all targets held"
