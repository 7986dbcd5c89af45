# Setup and hold of the flat design, with the paths across the partitions' edges

source scripts/flat_design.tcl

set report_file $::env(CHECK_DIR)/flat_timing_${mode}_$corner.rpt
set out [open $report_file w]
puts $out "Flat timing of firenzo_sfs, mode $mode, corner $corner"
puts $out "top [file normalize $::env(CHECK_TOP_NETLIST)] with [file normalize $::env(CHECK_TOP_SPEF)]"
dict for {instance spef} $partition_spefs {
  puts $out "$instance [file normalize $::env(CHECK_PARTITION_NETLIST)] with [file normalize $spef]"
}

# Start or end of a path: a port, the top or a partition
proc path_end_level {pin} {
  if {[get_property $pin is_port]} { return port }
  level_of [get_full_name $pin]
}

proc add_slack {table key slack} {
  upvar $table totals
  if {![dict exists $totals $key]} { dict set totals $key [list $slack 0.0 0] }
  lassign [dict get $totals $key] worst total count
  if {$slack < $worst} { set worst $slack }
  if {$slack < 0} { set total [expr {$total + $slack}] }
  dict set totals $key [list $worst $total [incr count]]
}

# Worst path of every endpoint, for the whole design and by the kind of check and its clock. A
# set_max_delay bound stands as its own kind, since it may have no capturing clock.
proc check_kind {path} {
  set kind [$path check_role]
  if {[$path is_path_delay]} { append kind " (max_delay)" }
  set clock [get_property $path endpoint_clock]
  list $kind [expr {$clock eq "" ? "-" : [get_name $clock]}]
}

set sides {max setup min hold}
set summary {}
set by_kind {}
foreach {side check} $sides {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    add_slack by_kind [list $check {*}[check_kind $path]] $slack
    add_slack summary $check $slack
  }
  if {![dict exists $summary $check]} {
    error "no $check checks found in $session"
  }
}

puts $out ""
puts $out [format "%-8s %10s %10s %10s %18s" check wns_ns tns_ns checks failing_endpoints]
foreach {side check} $sides {
  lassign [dict get $summary $check] worst total count
  set failing [sta::endpoint_violation_count $side]
  puts $out [format "%-8s %10.3f %10.3f %10d %18d" $check $worst $total $count $failing]
}

puts $out ""
puts $out [format "%-6s %-26s %-16s %9s %10s %10s" side check clock checks wns_ns tns_ns]
foreach {side check} $sides {
  foreach key [lsort [dict keys $by_kind [list $check *]]] {
    lassign [dict get $by_kind $key] worst total count
    puts $out [format "%-6s %-26s %-16s %9d %10.3f %10.3f" {*}$key $count $worst $total]
  }
}

# Paths across the partitions' edges, classed by the levels they start and end in
set edge_pins [get_pins -of_objects [get_cells $partitions]]
set edge_paths {}
foreach {side check} $sides {
  set classes {}
  foreach path [find_timing_paths -through $edge_pins -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set from [path_end_level [get_property $path startpoint]]
    set to [path_end_level [get_property $path endpoint]]
    add_slack classes "$from -> $to" [get_property $path slack]
  }
  dict set edge_paths $check $classes
}

puts $out ""
puts $out "Paths across the partition edges, worst path of each endpoint"
puts $out [format "%-24s %9s %10s %10s %9s %10s %10s" levels setup_n setup_wns setup_tns hold_n hold_wns hold_tns]
set classes [lsort -unique [concat [dict keys [dict get $edge_paths setup]] [dict keys [dict get $edge_paths hold]]]]
if {![llength $classes]} {
  error "no path crosses a partition edge in $session"
}
foreach class $classes {
  set row [list $class]
  foreach check {setup hold} {
    if {[dict exists $edge_paths $check $class]} {
      lassign [dict get $edge_paths $check $class] worst total count
      lappend row $count [ns $worst] [ns $total]
    } else {
      lappend row 0 - -
    }
  }
  puts $out [format "%-24s %9s %10s %10s %9s %10s %10s" {*}$row]
}
# The scan enable, which only mode enable times
if {$mode eq "enable"} {
  set enable_rows {}
  foreach {side check} $sides {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "scan_en reaches no timed $check endpoint in $session"
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    lappend enable_rows [format "scan_en %-6s %9d endpoints, WNS %s ns" $check [llength $paths] [ns $worst]]
  }
  puts $out ""
  puts $out [join $enable_rows "\n"]
}
close $out

# Worst paths in full
foreach {side check} $sides {
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 >> $report_file
}
foreach {side check} $sides {
  report_checks -through $edge_pins -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3 \
    >> $report_file
}

# Verdict
set failures {}
foreach {side check} $sides {
  lassign [dict get $summary $check] worst
  if {$worst < 0} { lappend failures "$check WNS [ns $worst] ns" }
}
lassign [dict get $summary setup] setup_wns
lassign [dict get $summary hold] hold_wns
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
set line "flat_timing $session: setup WNS [ns $setup_wns] ns, hold WNS [ns $hold_wns] ns: $verdict"
set out [open $report_file a]
puts $out $line
close $out
puts [exec head -40 $report_file]
puts $line
if {[llength $failures]} { exit 1 }
