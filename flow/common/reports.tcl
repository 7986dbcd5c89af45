# Stage reports: slack by clock, hold, area and cell counts

proc clock_slack {clock delay {corner ""}} {
  set worst ""
  set total 0.0
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$scene] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return [list - -] }
  list [format %.3f [sta::time_sta_ui $worst]] [format %.3f [sta::time_sta_ui $total]]
}

proc report_stage {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file $::env(BUILD_DIR)/$name.rpt
  set out [open $file w]

  puts $out "stage $name"
  puts $out [format "%-14s %9s %11s %9s %11s" clock setup_wns setup_tns hold_wns hold_tns]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    lassign [clock_slack $clock_name max] setup_wns setup_tns
    lassign [clock_slack $clock_name min] hold_wns hold_tns
    puts $out [format "%-14s %9s %11s %9s %11s" $clock_name $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  # After the tree each corner is shown alone, since setup binds at the slow one and hold at the fast one
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      foreach clock [get_clocks *] {
        set clock_name [get_name $clock]
        lassign [clock_slack $clock_name max $corner] setup_wns setup_tns
        lassign [clock_slack $clock_name min $corner] hold_wns hold_tns
        puts $out [format "%-14s %9s %11s %9s %11s  %s" $clock_name $setup_wns $setup_tns $hold_wns $hold_tns $corner]
      }
    }
  }
  foreach group {asynchronous} {
    lassign [clock_slack $group max] setup_wns setup_tns
    if {$setup_wns ne "-"} { puts $out [format "%-14s %9s %11s" $group $setup_wns $setup_tns] }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set macro_area 0.0
  set cell_area 0.0
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
    dict incr counts [$master getName]
  }
  set free_area [expr {$core_area - $macro_area}]
  puts $out [format "core %.0f um2, macros %.0f um2, cells %.0f um2, utilization %.1f%% of the core less the macros" \
    $core_area $macro_area $cell_area [expr {100.0 * $cell_area / $free_area}]]
  puts $out "instances [llength [$block getInsts]]"
  foreach master [lsort [dict keys $counts]] {
    puts $out [format "  %-36s %6d" $master [dict get $counts $master]]
  }
  close $out

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(BUILD_DIR)/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/$name.hold.rpt
  puts [exec cat $file]
}
