# Standard-cell utilization of the routed partition, over its core less the memories

source scripts/check_limits.tcl

foreach path [list $::env(CHECK_DEF) $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef] {
  if {![file isfile $path]} { error "missing input: $path" }
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(CHECK_MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# Spacer cells (fill and decap) have no logic function and are left out. Every other cell counts,
# antenna diodes, ties and spares among them. The kit has no tap cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas {memory 0.0 cell 0.0 fill 0.0}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind memory
  } elseif {[$master isFiller]} {
    set kind fill
  } else {
    set kind cell
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach kind {memory cell} {
  if {![dict exists $counts $kind]} { error "no $kind found in $::env(CHECK_DEF)" }
}

# The core is the rows' outline
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set free_area [expr {$core_area - [dict get $areas memory]}]
if {$free_area <= 0} {
  error "the memories cover the whole core of $::env(CHECK_DEF)"
}
set utilization [expr {100.0 * [dict get $areas cell] / $free_area}]

set report_file $::env(CHECK_DIR)/utilization.rpt
file mkdir $::env(CHECK_DIR)
set out [open $report_file w]
puts $out "Utilization of [$block getName] from [file normalize $::env(CHECK_DEF)]"
puts $out ""
puts $out [format "%-24s %8s %12s" part count area_um2]
puts $out [format "%-24s %8s %12.0f" core - $core_area]
foreach kind {memory cell fill} {
  if {[dict exists $counts $kind]} {
    puts $out [format "%-24s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
}
puts $out [format "%-24s %8s %12.0f" "core less memories" - $free_area]
set verdict [expr {$utilization > $utilization_limit || $utilization < $utilization_min_limit ? "FAIL" : "PASS"}]
set line [format "utilization [$block getName]: %.2f%% of the core less the memories, limits %.1f%% to %.1f%%: %s" \
  $utilization $utilization_min_limit $utilization_limit $verdict]
puts $out ""
puts $out $line
close $out
puts [exec cat $report_file]
if {$verdict ne "PASS"} { exit 1 }
