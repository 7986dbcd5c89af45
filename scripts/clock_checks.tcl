# Insertion, skew, crossing arrivals and clock slew of the flat design

source scripts/flat_design.tcl
source scripts/check_limits.tcl

set report_file $::env(CHECK_DIR)/clock_checks_${mode}_$corner.rpt
set out [open $report_file w]
puts $out "Clock checks of firenzo_sfs, mode $mode, corner $corner"
set failures {}

proc judge {name value limit} {
  if {$value > $limit} {
    lappend ::failures $name
    return FAIL
  }
  return pass
}

# Early and late arrival of each clock's rising edge at a pin: {clock {early late}}
proc rising_arrivals {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    dict set found $clock [list $early $late]
  }
  return $found
}

# A pin's arrival is the midpoint of early and late, which with the SDC's even derates is the
# arrival without derate. Insertion takes the late arrival, derate included.
proc midpoint {times} {
  lassign $times early late
  expr {($early + $late) / 2.0}
}

if {$mode eq "func"} {

  # Sinks
  # Every flop, latch and memory clock pin of both levels. The clock gates are not registers.
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set found [rising_arrivals $pin]
    if {![dict size $found]} {
      lappend unclocked $name
      continue
    }
    dict set arrivals $name $found
  }
  puts $out ""
  puts $out "[dict size $arrivals] register and memory clock pins clocked, [llength $unclocked] without a clock"
  foreach name [lrange $unclocked 0 19] {
    puts $out "  no clock: $name"
  }
  if {[llength $unclocked]} {
    lappend failures unclocked
  }

  # Domains, with each level's share
  set domains {}
  dict for {name found} $arrivals {
    dict for {clock times} $found {
      dict lappend domains $clock [list $name [midpoint $times] [lindex $times 1]]
    }
  }
  foreach clock {clk_fast clk_half clk_quarter clk_ring} {
    if {![dict exists $domains $clock]} {
      error "no register is clocked by $clock in $session"
    }
  }

  puts $out ""
  puts $out "Arrival at the sinks (ns): midpoint of early and late, and the late arrival"
  puts $out [format "%-12s %-10s %6s %9s %9s %9s" clock level sinks min max late_max]
  foreach clock {clk_fast clk_half clk_quarter clk_ring} {
    set by_level {}
    foreach sink [dict get $domains $clock] {
      dict lappend by_level [level_of [lindex $sink 0]] $sink
    }
    foreach level [lsort [dict keys $by_level]] {
      set sinks [dict get $by_level $level]
      set times [lmap sink $sinks { lindex $sink 1 }]
      set lates [lmap sink $sinks { lindex $sink 2 }]
      puts $out [format "%-12s %-10s %6d %9.3f %9.3f %9.3f" $clock $level [llength $sinks] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max {*}$lates]]
    }
  }

  # Insertion and skew
  # Insertion is judged on the clocks that come from the clk_fast port. clk_ring has its own port
  # and no insertion limit.
  puts $out ""
  puts $out [format "%-12s %6s %10s %-8s %9s %-8s  %s" clock sinks insertion verdict skew verdict "latest and earliest sink"]
  foreach clock {clk_fast clk_half clk_quarter clk_ring} {
    set sinks [lsort -real -index 1 [dict get $domains $clock]]
    set earliest [lindex $sinks 0]
    set latest [lindex $sinks end]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set late [lindex [lsort -real -index 2 $sinks] end]
    set insertion [lindex $late 2]
    if {$clock eq "clk_ring"} {
      set insertion_verdict -
    } else {
      set insertion_verdict [judge "insertion $clock" $insertion $insertion_limit]
    }
    set skew_verdict [judge "skew $clock" $skew $skew_limit]
    puts $out [format "%-12s %6d %10.3f %-8s %9.3f %-8s  %s, %s" $clock [llength $sinks] $insertion $insertion_verdict \
      $skew $skew_verdict [lindex $latest 0] [lindex $earliest 0]]
    dict set figures $clock [list $insertion $skew]
  }
  puts $out "limits: insertion $insertion_limit ns from the clk_fast port, skew $skew_limit ns within a domain"

  # Forwarded clock
  # Its phase at the boundary, for the integration notes. No limit applies here: the hop and report
  # ports are timed against it by the constraints.
  set forwarded [rising_arrivals [get_ports clk_quarter_out]]
  if {![dict exists $forwarded clk_quarter_out]} { error "no clk_quarter_out arrival at its port" }
  set forwarded [midpoint [dict get $forwarded clk_quarter_out]]
  set quarter_times [lmap sink [dict get $domains clk_quarter] { lindex $sink 1 }]
  set quarter_mean [expr {[tcl::mathop::+ {*}$quarter_times] / [llength $quarter_times]}]
  puts $out ""
  puts $out [format "clk_quarter_out rises at its port %.3f ns after the clk_fast port edge, %+.3f ns from the mean clk_quarter register (%.3f ns)" \
    $forwarded [expr {$forwarded - $quarter_mean}] $quarter_mean]

  # Crossings between clk_fast and each divided clock
  # Each register pair on a timed path between the two clocks, whichever way it runs. The
  # difference is the clk_fast register's arrival less the divided clock register's, so it is
  # positive where clk_fast comes later. A pair is filed under the level of its capturing register.
  set crossing_file $::env(CHECK_DIR)/crossings_$corner.rpt
  set crossing_out [open $crossing_file w]
  puts $crossing_out "Arrival difference between clk_fast and each divided clock at every crossing register pair"
  puts $crossing_out "firenzo_sfs, flat, mode $mode, corner $corner; the difference is clk_fast less the divided clock (ns)"
  puts $crossing_out "limit: $crossing_limit ns either way"
  set crossings {}
  foreach divided {clk_half clk_quarter} {
    foreach {from to} [list clk_fast $divided $divided clk_fast] {
      set pairs {}
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 10000000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
        if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
          continue
        }
        set capture [get_full_name [get_property $path endpoint_clock_pin]]
        set launch ""
        foreach pin [[$path path] pins] {
          if {[get_property $pin is_register_clock]} {
            set launch [get_full_name $pin]
            break
          }
        }
        if {$launch eq ""} {
          error "no launching clock pin on the path to $capture"
        }
        dict set pairs [list $launch $capture] 1
      }
      if {![dict size $pairs]} {
        error "no path from $from to $to in $session"
      }
      foreach pair [dict keys $pairs] {
        lassign $pair launch capture
        foreach {pin clock} [list $launch $from $capture $to] {
          if {![dict exists $arrivals $pin $clock]} {
            error "no $clock arrival at $pin"
          }
        }
        set launch_time [midpoint [dict get $arrivals $launch $from]]
        set capture_time [midpoint [dict get $arrivals $capture $to]]
        if {$from eq "clk_fast"} {
          set difference [expr {$launch_time - $capture_time}]
        } else {
          set difference [expr {$capture_time - $launch_time}]
        }
        dict lappend crossings [list [level_of $capture] $from $to] \
          [list $difference $launch $launch_time $capture $capture_time]
      }
    }
  }

  set summary_lines {}
  set crossing_worst 0.0
  foreach key [lsort [dict keys $crossings]] {
    lassign $key level from to
    set rows [lsort -real -index 0 [dict get $crossings $key]]
    puts $crossing_out ""
    puts $crossing_out "$level, $from to $to, register pairs: [llength $rows]"
    puts $crossing_out [format "  %9s %9s %9s  %s" difference launch capture "launching and capturing clock pin"]
    foreach row $rows {
      lassign $row difference launch launch_time capture capture_time
      puts $crossing_out [format "  %9.3f %9.3f %9.3f  %s -> %s" $difference $launch_time $capture_time $launch $capture]
    }
    set low [lindex $rows 0 0]
    set high [lindex $rows end 0]
    set worst [expr {abs($low) > abs($high) ? [lindex $rows 0] : [lindex $rows end]}]
    set crossing_worst [expr {max($crossing_worst, abs([lindex $worst 0]))}]
    set verdict [judge "crossing $level $from $to" [expr {abs([lindex $worst 0])}] $crossing_limit]
    lappend summary_lines [format "crossing %-9s %-11s -> %-11s %-4s pairs %4d  min %7.3f  max %7.3f  worst %s -> %s  %s" \
      $level $from $to $corner [llength $rows] $low $high [lindex $worst 1] [lindex $worst 3] $verdict]
  }
  puts $crossing_out ""
  puts $crossing_out "Summary"
  puts $crossing_out [join $summary_lines "\n"]
  close $crossing_out

  puts $out ""
  puts $out "Crossings, listed pair by pair in [file tail $crossing_file]"
  puts $out [join $summary_lines "\n"]
}

# Clock slew
# Every leaf pin on a clock path: tree cells' inputs and outputs, gates, muxes and the sinks. The
# timer's limit at a pin is the least of the Liberty pin's max_transition, its library's default and
# any set_max_transition of the SDC, so the check takes the timer's limit and names its source.
set sdc_limits {}
foreach file [list $::env(CHECK_SDC) /opt/signoff/sdc.tcl] {
  set handle [open [input_file $file]]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition} $line]} { lappend sdc_limits "$file: [string trim $line]" }
  }
  close $handle
}

with_output_to_variable slew_text { report_check_types -max_slew -max_count 100000000 -digits 4 }
set pin_slews {}
foreach {match pin limit slew slack} [regexp -all -line -inline {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $slew_text] {
  dict set pin_slews $pin [list $limit $slew $slack]
}
if {![dict size $pin_slews]} {
  error "cannot read the slew report"
}

set tree_pins 0
set counts {}
set worst_by_kind {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set name [get_full_name $pin]
  if {![dict exists $pin_slews $name]} {
    error "no slew limit read for clock pin $name"
  }
  lassign [dict get $pin_slews $name] limit slew slack
  set kind "[get_property [get_property $pin instance] ref_name]/[get_property $pin lib_pin_name]"
  dict incr counts $kind
  if {![dict exists $worst_by_kind $kind] || $slack < [lindex [dict get $worst_by_kind $kind] 2]} {
    dict set worst_by_kind $kind [list $limit $slew $slack $name]
  }
  incr tree_pins
}
if {!$tree_pins} {
  error "no clock pin found in $session"
}

puts $out ""
puts $out "Clock slew at $tree_pins clock pins (ns), worst pin of each cell pin"
if {[llength $sdc_limits]} {
  puts $out "the SDC sets a max transition, which the timer's limit includes:"
  foreach line $sdc_limits { puts $out "  $line" }
} else {
  puts $out "no set_max_transition in [file tail $::env(CHECK_SDC)] or /opt/signoff/sdc.tcl, so each limit is the Liberty pin's"
}
puts $out [format "%-36s %6s %8s %8s %8s  %s" "cell/pin" pins limit slew slack "worst pin"]
set worst_kinds [lsort -real -index 2 [dict values $worst_by_kind]]
foreach kind [lsort [dict keys $counts]] {
  lassign [dict get $worst_by_kind $kind] limit slew slack name
  puts $out [format "%-36s %6d %8.3f %8.3f %8.3f  %s" $kind [dict get $counts $kind] $limit $slew $slack $name]
}
lassign [lindex [lsort -real -index 1 $worst_kinds] end] limit slew slack name
puts $out "largest slew $slew ns against $limit ns at $name"
lassign [lindex $worst_kinds 0] limit slew slack name
set slew_verdict [judge "slew $name" [expr {-$slack}] 0.0]
puts $out "least margin [ns $slack] ns, slew $slew ns against $limit ns at $name: $slew_verdict"

# Verdict
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
if {$mode eq "func"} {
  set figures_line [join [lmap clock {clk_fast clk_half clk_quarter} {
    format "%s insertion %.3f skew %.3f" $clock {*}[dict get $figures $clock] }] ", "]
  set line "clock_checks $session: $figures_line, crossing [ns $crossing_worst], clock slew margin [ns $slack]: $verdict"
} else {
  set line "clock_checks $session: clock slew margin [ns $slack]: $verdict"
}
puts $out ""
puts $out $line
close $out
puts [exec cat $report_file]
if {[llength $failures]} { exit 1 }
