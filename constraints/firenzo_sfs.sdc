# firenzo_sfs timing constraints for the flow and the modes func and shift

# The flow leaves scan_en free and times it on clk_fast, so that shift paths get hold repair.
# test_mode is static and low outside shift. Sign-off names the mode in SIGNOFF_MODE. The design
# checks also time mode enable, which is shift with scan_en free, timed on clk_scan like scan_in.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift enable}} {
  error "unknown mode $sdc_mode"
}
set shifting [expr {$sdc_mode in {shift enable}}]

# Clock figures
# A speed grade passes its clk_fast period in CLK_FAST_PERIOD (the flow's environment, sign-off's mode
# variables). The divided clocks are then two and four fast periods, and each setup uncertainty is 3%
# of its period, rounded up to the picosecond. Without it the figures are the 180 MHz release's. The
# ring and scan clocks are the same in every grade.
if {[info exists ::env(CLK_FAST_PERIOD)]} {
  set fast_period    $::env(CLK_FAST_PERIOD)
  set half_period    [expr {2 * $fast_period}]
  set quarter_period [expr {4 * $fast_period}]
  set fast_setup     [expr {ceil(30.0 * $fast_period - 1e-6) / 1000.0}]
  set half_setup     [expr {ceil(30.0 * $half_period - 1e-6) / 1000.0}]
  set quarter_setup  [expr {ceil(30.0 * $quarter_period - 1e-6) / 1000.0}]
} else {
  set fast_period    5.555
  set half_period    11.11
  set quarter_period 22.22
  set fast_setup     0.167
  set half_setup     0.334
  set quarter_setup  0.667
}
set ring_period    40.0
set scan_period    40.0

# Clock gate outputs, by the trio member that each gate is
proc gate_outputs {pattern} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    if {[string match $pattern [get_property $cell full_name]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  return $pins
}
set half_gates [gate_outputs *half*]
set quarter_gates [gate_outputs *quarter*]
set forwarded_source [gate_outputs {*gen_trio\[4\].u_quarter*}]

if {!$shifting} {

  # clk_fast and its gated copies
  # The divided clocks are pulses of half a fast period whose rising edges are clk_fast edges.
  create_clock -name clk_fast -period $fast_period [get_ports clk_fast]
  create_generated_clock -name clk_half -source [get_ports clk_fast] -edges {1 2 5} $half_gates
  create_generated_clock -name clk_quarter -source [get_ports clk_fast] -edges {1 2 9} $quarter_gates

  # Forwarded quarter clock for the hop and report ports
  create_generated_clock -name clk_quarter_out -source $forwarded_source -divide_by 1 \
    [get_ports clk_quarter_out]

  # Ring clock, asynchronous to the others
  create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

  # Setup uncertainty is 3% of each period, rounded up to the picosecond
  set_clock_uncertainty -setup $fast_setup [get_clocks clk_fast]
  set_clock_uncertainty -setup $half_setup [get_clocks clk_half]
  set_clock_uncertainty -setup $quarter_setup [get_clocks {clk_quarter clk_quarter_out}]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
  set_clock_uncertainty -hold 0.05 [get_clocks {clk_fast clk_half clk_quarter clk_quarter_out clk_ring}]

} else {

  # Scan shift
  # test_mode selects clk_scan at both scan muxes, and every gate passes it, so one clock shifts all.
  create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

}

# Mode
if {$sdc_mode eq "func"} {
  # test_mode is low for the whole functional run, so the muxes pass clk_fast and clk_ring
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is low for the whole functional run, so every flop loads its functional input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "flow"} {
  # The flow times the functional clocks, and leaves scan_en free so that shift paths get repaired
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode holds test_mode high, which selects clk_scan at both muxes and holds the resets off
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode holds scan_en high, so every flop loads its scan input
  if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
  }
  # The tester holds both resets released while the chains shift. test_mode holds the synchronized
  # resets off, but the synchronizers' own flops still take rst_n and ring_rst_n directly.
  set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drive and load
# The top's timing views are written without drivers, since the model would count a driver into
# every arc. The views step sets timing_views.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {hop_ready report_valid report_data[*] clk_quarter_out}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

if {!$shifting} {

  # Samples
  # They go straight from the north edge into the partition below it.
  set sample_ports [get_ports {sample*_valid sample*_i[*] sample*_q[*] sample*_dwell}]
  set_input_delay {*}[at_mean_arrival clk_fast] -max 2.5 $sample_ports
  set_input_delay {*}[at_mean_arrival clk_fast] -min 0.0 $sample_ports

  # Hop schedule and reports
  # They count from the forwarded clock at its own pin.
  set quarter_inputs [get_ports {hop_valid hop_data[*] report_ready}]
  set quarter_outputs [get_ports {hop_ready report_valid report_data[*]}]
  set_input_delay  -clock clk_quarter_out -max 11.0 $quarter_inputs
  set_input_delay  -clock clk_quarter_out -min 0.0  $quarter_inputs
  set_output_delay -clock clk_quarter_out -max 11.0 $quarter_outputs
  set_output_delay -clock clk_quarter_out -min 0.0  $quarter_outputs

  # Configuration ring
  set_input_delay  {*}[at_mean_arrival clk_ring] -max 16.0 [get_ports {ring_in_data ring_in_load}]
  set_input_delay  {*}[at_mean_arrival clk_ring] -min 0.0  [get_ports {ring_in_data ring_in_load}]
  set_output_delay {*}[at_mean_arrival clk_ring] -max 16.0 [get_ports {ring_out_data ring_out_load}]
  set_output_delay {*}[at_mean_arrival clk_ring] -min 0.0  [get_ports {ring_out_data ring_out_load}]

  # Scan ports in the flow and in func
  # The ring flops come last in the top's chain order and all fit into chain 19, so scan_out[19]
  # leaves from a ring flop and is timed on clk_ring. Every other chain ends on a clk_quarter flop.
  set fast_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[19]}]]
  set_input_delay  {*}[at_mean_arrival clk_fast] -max 1.0 [get_ports {scan_en scan_in[*]}]
  set_input_delay  {*}[at_mean_arrival clk_fast] -min 0.0 [get_ports {scan_en scan_in[*]}]
  set_output_delay {*}[at_mean_arrival clk_fast] -max 1.0 $fast_scan_outputs
  set_output_delay {*}[at_mean_arrival clk_fast] -min 0.0 $fast_scan_outputs
  set_output_delay {*}[at_mean_arrival clk_ring] -max 1.0 [get_ports {scan_out[19]}]
  set_output_delay {*}[at_mean_arrival clk_ring] -min 0.0 [get_ports {scan_out[19]}]

  # clk_scan reaches only the two scan muxes, where test_mode selects the other input outside shift.
  # It takes the scan ports' delays, which give it a reference and time nothing.
  set_input_delay {*}[at_mean_arrival clk_fast] -max 1.0 [get_ports clk_scan]
  set_input_delay {*}[at_mean_arrival clk_fast] -min 0.0 [get_ports clk_scan]

  if {$sdc_mode eq "flow"} {
    # scan_en is timed on clk_fast in the flow and also reaches the ring flops, which clk_fast never
    # clocks. It switches only in shift, where clk_scan clocks both ends, so these paths are timed
    # in shift alone.
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_ring]
  }

  # The ring only sends to clk_quarter, so the one path from clk_quarter to clk_ring is the lockup
  # latch ahead of chain 19's ring flops, which shifts only under clk_scan. The two clocks share no
  # period, so the path is bounded to one clk_quarter period instead of a clocked requirement.
  set_max_delay [expr {0.97 * $quarter_period}] -ignore_clock_latency \
    -from [get_clocks clk_quarter] -to [get_clocks clk_ring]
  # The lockup latch holds its bit for half a clk_quarter cycle, so the path has no hold requirement.
  set_false_path -hold -from [get_clocks clk_quarter] -to [get_clocks clk_ring]

  # Resets
  # rst_n asserts asynchronously and is released through each domain's synchronizers, two stages at
  # the top and three in the partitions. A bound of one fast period on its way to every synchronizer
  # keeps the top's release ahead of every partition's.
  set_input_delay {*}[at_mean_arrival clk_fast] 0.0 [get_ports rst_n]
  set_max_delay $fast_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  # ring_rst_n reaches the ring's reset synchronizer and, from release 1.5, the settings copy's reset
  # synchronizer (with rst_n) and the clk_quarter synchronizer that clears the copy. A bound of one fast
  # period ends that clear before the ring's third edge, the first at which a load can flip the toggle.
  set_input_delay {*}[at_mean_arrival clk_ring] 0.0 [get_ports ring_rst_n]
  set_max_delay $fast_period -ignore_clock_latency -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]

  # Ring settings into clk_quarter
  # Each copy into clk_quarter follows a change of the synchronized load toggle, two clk_quarter edges
  # or more after the load edge, and the ring side's register moves only at a load edge, so the settings
  # need only settle within one clk_quarter period less its uncertainty, and hold has no meaning. From
  # release 1.6 ring_rst_n leaves that register as loaded. In release 1.5 it clears the register at once,
  # which can meet a copy on its way, and releases up to 1.4 also copy once as clk_quarter leaves reset.
  set_max_delay [expr {0.97 * $quarter_period}] -ignore_clock_latency \
    -from [get_clocks clk_ring] -to [get_clocks clk_quarter]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_quarter]

} else {

  # Scan ports
  set_input_delay  {*}[at_mean_arrival clk_scan] -max 10.0 [get_ports {scan_in[*]}]
  set_input_delay  {*}[at_mean_arrival clk_scan] -min 0.0  [get_ports {scan_in[*]}]
  if {$sdc_mode eq "enable"} {
    set_input_delay  {*}[at_mean_arrival clk_scan] -max 10.0 [get_ports scan_en]
    set_input_delay  {*}[at_mean_arrival clk_scan] -min 0.0  [get_ports scan_en]
  }
  set_output_delay {*}[at_mean_arrival clk_scan] -max 10.0 [get_ports {scan_out[*]}]
  set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0  [get_ports {scan_out[*]}]

  # The other ports follow the chains while they shift. The tester holds the inputs and ignores the
  # outputs, but they keep the scan ports' budget so that no port goes unchecked.
  set shift_inputs [get_ports {sample* hop_valid hop_data[*] report_ready ring_in_data ring_in_load
                               rst_n ring_rst_n}]
  set shift_outputs [get_ports {hop_ready report_valid report_data[*] ring_out_data ring_out_load clk_quarter_out}]
  set_input_delay  {*}[at_mean_arrival clk_scan] -max 10.0 $shift_inputs
  set_input_delay  {*}[at_mean_arrival clk_scan] -min 0.0  $shift_inputs
  set_output_delay {*}[at_mean_arrival clk_scan] -max 10.0 $shift_outputs
  set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0  $shift_outputs

}
