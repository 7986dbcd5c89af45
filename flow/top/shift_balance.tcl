# Shift-mode clock balance of the ring and hold repair in shift

# In shift mode clk_scan clocks the ring's flops through the ring mux and every other flop through the
# trunk. The ring tree is short, so its flops would clock about 1.5 ns ahead of the clk_quarter flops
# that take the ring's settings, and those paths, false in func, miss hold in shift. Delay cells on
# the ring mux's clk_scan input move only the shift clock, since test_mode holds that input off in func.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source flow/common/reports.tcl
source flow/common/clocks.tcl
source flow/common/scan.tcl

if {$sdc_mode ne "shift"} {
  error "shift_balance needs the constraints of mode shift"
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set scan_clock_sources $scan_clock_order
set ring_mux ""
foreach inst [$block getInsts] {
  if {[string match $ring_clock_source [$inst getName]]} { set ring_mux $inst }
}
if {$ring_mux eq ""} { error "no ring mux matches $ring_clock_source" }

# Ring flops, and the clk_quarter flops of the ring module that take their data
set ring_sinks {}
set capture_sinks {}
foreach pin [clock_sinks clk_scan] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set name [[$iterm getInst] getName]
  if {[clock_root $iterm] eq [$ring_mux getName]} {
    lappend ring_sinks $pin
  } elseif {[string match u_ring.* $name]} {
    lappend capture_sinks $pin
  }
}
if {![llength $ring_sinks] || ![llength $capture_sinks]} {
  error "ring sinks [llength $ring_sinks], capture sinks [llength $capture_sinks]"
}
puts "shift: [llength $ring_sinks] ring flops, [llength $capture_sinks] capture flops"

proc mean_scan_arrival {pins corner} {
  set values {}
  foreach pin $pins {
    set arrival [clock_pin_arrival $pin clk_scan $corner]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {![llength $values]} { error "no clk_scan arrival at the ring's flops" }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The mux input that clk_scan reaches
set scan_input ""
foreach iterm [$ring_mux getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && [clock_root $iterm] eq "clk_scan"} { set scan_input $iterm }
}
if {$scan_input eq ""} { error "clk_scan reaches no input of [$ring_mux getName]" }
set scan_pin "[$ring_mux getName]/[[$scan_input getMTerm] getName]"

# Balance
# The ring flops aim 0.1 ns behind the mean capture flop at both corners, since a late launch only
# adds hold margin and a shift period of 40 ns leaves setup no concern. Delay cells scale less
# than the trunk from the slow to the fast corner, so a ring balanced at the slow corner alone
# came out 32 ps early at the fast one and missed hold after routing.
set lead 0.1
foreach corner {slow fast} {
  puts [format "shift: before, %s corner, ring %.3f ns, capture %.3f ns" $corner \
    [mean_scan_arrival $ring_sinks $corner] [mean_scan_arrival $capture_sinks $corner]]
}
set count 0
while {1} {
  estimate_parasitics -placement
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {max($gap, [mean_scan_arrival $capture_sinks $corner] + $lead - [mean_scan_arrival $ring_sinks $corner])}]
  }
  if {$gap < 0.08 || $count >= 12} break
  set cell [expr {$gap > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set name ring_scan_delay$count
  insert_buffer -load_pins [get_pins $scan_pin] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
  [[[$scan_input getNet] getFirstOutput] getInst] setDoNotTouch 1
  incr count
}
if {$gap >= 0.08} { error [format "shift: ring still %.3f ns early after %d cells" $gap $count] }
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "shift: after %d cells, %s corner, ring %.3f ns, capture %.3f ns" $count $corner \
    [mean_scan_arrival $ring_sinks $corner] [mean_scan_arrival $capture_sinks $corner]]
}

# Hold repair in shift
# The flow's own repairs time the functional clocks. What shift alone still misses is repaired here,
# and the later stages keep the buffers.
report_stage shift_balance
# The inputs count from the mean clk_scan arrival, which the flow takes over the top's registers alone,
# while sign-off and flat timing also count the partitions' flops, which arrive earlier. A lead makes
# the inputs hold that much longer in this repair only.
if {$shift_input_lead > 0} {
  set lead_inputs [get_ports {scan_in[*] sample* hop_valid hop_data[*] report_ready ring_in_data ring_in_load}]
  set_input_delay {*}[at_mean_arrival clk_scan] -min [expr {-$shift_input_lead}] $lead_inputs
}
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage shift

save_top_stage shift
