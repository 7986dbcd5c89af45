# Libraries and database of a stage after placement, at the slow and the fast corner

source $::env(TOP_SETTINGS)
source [file join [file dirname [info script]] common.tcl]
source tools/layout_hooks.tcl

# The memories have no view at -40 C, so their -55 C view stands in at the fast corner
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(INPUT_DB)
read_sdc $::env(TOP_SDC)
set_max_transition $flow_max_slew [current_design]
source [platform_file setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

proc save_top_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
  write_verilog $::env(RESULTS)/$name.v
}

# Mean latency inside the routed partition, from its final clock report (ns). A speed grade's settings
# give its own partition's.
if {![info exists partition_latency]} {
  set partition_latency {
    slow {clk_fast 0.793 clk_half 0.844 clk_quarter 0.597}
    fast {clk_fast 0.347 clk_half 0.383 clk_quarter 0.258}
  }
}

# Arrival at each partition's clock pins, to which the views add the partition's own latency
proc report_partition_clocks {name corners} {
  set out [open $::env(BUILD_DIR)/$name.partition_clocks.rpt w]
  puts $out [format "%-28s %-12s %-6s %9s %9s" pin clock corner pin_ns flop_ns]
  foreach inst [instances_of $::partition_master] {
    foreach clock {clk_fast clk_half clk_quarter} {
      set pin [get_pins [$inst getName]/$clock]
      foreach corner $corners {
        set arrival [clock_pin_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          puts $out [format "%-28s %-12s %-6s %9s %9s" [get_full_name $pin] $clock $corner - -]
          continue
        }
        set internal [dict get $::partition_latency $corner $clock]
        puts $out [format "%-28s %-12s %-6s %9.3f %9.3f" [get_full_name $pin] $clock $corner $arrival \
          [expr {$arrival + $internal}]]
      }
    }
  }
  close $out
  puts [exec cat $::env(BUILD_DIR)/$name.partition_clocks.rpt]
}

# The constraints must leave no gaps. clk_quarter_out is a clock leaving the chip, so it needs
# no output delay and is the one endpoint allowed to stay untimed.
proc require_timed {name} {
  set file $::env(BUILD_DIR)/$name.check_setup.rpt
  check_setup -verbose > $file
  set handle [open $file]
  set gaps {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] in {"" clk_quarter_out}} continue
    if {[regexp {There is 1 (output port missing set_output_delay|unconstrained endpoint)} $line]} continue
    lappend gaps $line
  }
  close $handle
  if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "$name: the constraints leave gaps, listed in $file"
  }
}

# Skew within each domain over the top's registers and the partitions' flops, whose arrival is
# the pin's plus the partition's own latency
proc report_domain_skew {name corners} {
  set out [open $::env(BUILD_DIR)/$name.domain_skew.rpt w]
  puts $out [format "%-12s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ns max_ns mean_ns skew_ns]
  set partition_cell [[lindex [instances_of $::partition_master] 0] getMaster]
  foreach clock {clk_fast clk_half clk_quarter} {
    foreach corner $corners {
      set values {}
      foreach pin [clock_sinks $clock] {
        set arrival [clock_pin_arrival $pin $clock $corner]
        if {$arrival eq ""} continue
        if {[[[sta::sta_to_db_pin $pin] getInst] getMaster] eq $partition_cell} {
          set arrival [expr {$arrival + [dict get $::partition_latency $corner $clock]}]
        }
        lappend values $arrival
      }
      lassign [spread $values] low high skew
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-12s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $values] $low $high $mean $skew]
    }
  }
  foreach corner $corners {
    set arrival [clock_pin_arrival [get_ports clk_quarter_out] clk_quarter_out $corner]
    if {$arrival eq ""} { set arrival - } else { set arrival [format %.3f $arrival] }
    puts $out [format "%-12s %-6s %6s %9s" clk_quarter_out $corner port $arrival]
  }
  close $out
  puts [exec cat $::env(BUILD_DIR)/$name.domain_skew.rpt]
}
