# Clock tree measurements: latency, skew and crossing arrivals

# Midpoint of early and late arrival of the clock's rising edge at a clock pin, by corner
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Clock pins of registers and memories on each clock
proc clock_sinks {clock} {
  get_pins -quiet -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "is_clock == 1"
}

proc clock_latencies {clock corner} {
  set found {}
  foreach pin [clock_sinks $clock] {
    set arrival [clock_pin_arrival $pin $clock $corner]
    if {$arrival ne ""} { dict set found [get_full_name $pin] $arrival }
  }
  return $found
}

# Clock pins of the registers at both ends of every path from one clock to the other
proc crossing_pins {from to} {
  set pairs {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [$path startpoint]
    if {[$start is_top_level_port]} continue
    set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
    lappend pairs [list [lindex $launch 0] [[$path target_clk_path] pin]]
  }
  return $pairs
}

proc spread {values} {
  if {![llength $values]} { return [list - - -] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {$high - $low}]
}

# Insertion and skew per clock and corner, and the arrival gaps at crossing registers
proc report_clock_trees {name corners clocks crossings} {
  set file $::env(BUILD_DIR)/$name.clocks.rpt
  set out [open $file w]

  puts $out [format "%-12s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ns max_ns mean_ns skew_ns]
  foreach corner $corners {
    foreach clock $clocks {
      set values [dict values [clock_latencies $clock $corner]]
      if {![llength $values]} {
        puts $out [format "%-12s %-6s %6d %9s %9s %9s %9s" $clock $corner 0 - - - -]
        continue
      }
      lassign [spread $values] low high skew
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-12s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $values] $low $high $mean $skew]
    }
  }

  # A gap is the capture pin's arrival less the launch pin's, on every crossing path
  puts $out ""
  puts $out [format "%-12s %-12s %-6s %6s %9s %9s" from to corner paths min_gap max_gap]
  foreach {from to} $crossings {
    set pairs [crossing_pins $from $to]
    foreach corner $corners {
      set gaps {}
      foreach pair $pairs {
        lassign $pair start capture
        set launch [clock_pin_arrival $start $from $corner]
        set arrive [clock_pin_arrival $capture $to $corner]
        if {$launch ne "" && $arrive ne ""} { lappend gaps [expr {$arrive - $launch}] }
      }
      lassign [spread $gaps] low high
      if {$low ne "-"} {
        puts $out [format "%-12s %-12s %-6s %6d %9.3f %9.3f" $from $to $corner [llength $gaps] $low $high]
      } else {
        puts $out [format "%-12s %-12s %-6s %6d %9s %9s" $from $to $corner 0 - -]
      }
    }
  }
  close $out
  puts [exec cat $file]
}

# The tree builder may leave a clock of a few registers on its port net alone. A buffer behind the
# port gives it the one tree level that sign-off asks for.
proc buffer_bare_clock {port cell} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} return
  }
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${port}_root -net_name ${port}_root
  puts "tree: $port had no tree and got a buffer behind its port"
}
