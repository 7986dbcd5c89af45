# sfs_search timing constraints, scan shift mode

# Shift mode holds test_mode high, which selects clk_scan for every clock and holds the resets off
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# Clock
# All three clock ports carry clk_scan through the top's gate trio. The stub mismatch between the
# three ports (0.1 ns, as in functional mode) is added to both uncertainties, since one clock covers them.
set scan_period 40.0
create_clock -name clk_scan -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] \
  [get_ports {clk_fast clk_half clk_quarter}]
set_clock_uncertainty -setup 1.3 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.15 [get_clocks clk_scan]
set_driving_cell -lib_cell sg13g2_slgcp_1 -pin GCLK [get_ports {clk_fast clk_half clk_quarter}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Ports
# The chains come from and go to the top's chains or its scan ports. A fifth of the period on each
# side leaves the partition three fifths. The functional ports only need a bound in this mode.
set timed_inputs [all_inputs -no_clocks]
set timed_inputs [lsearch -all -inline -not -exact $timed_inputs [get_ports rst_n]]
set_input_delay  {*}[at_mean_arrival clk_scan] -max 8.0 $timed_inputs
set_input_delay  {*}[at_mean_arrival clk_scan] -min 0.0 $timed_inputs
set_output_delay {*}[at_mean_arrival clk_scan] -max 8.0 [all_outputs]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 [all_outputs]

# Reset
# As in functional mode, the delay of 0 only anchors rst_n to the clock.
set_input_delay {*}[at_mean_arrival clk_scan] 0.0 [get_ports rst_n]
# rst_n stays asynchronous in shift mode, with the bound of functional mode: one clk_fast period, which
# a speed grade passes in CLK_FAST_PERIOD.
if {[info exists ::env(CLK_FAST_PERIOD)]} {
  set reset_bound $::env(CLK_FAST_PERIOD)
} else {
  set reset_bound 5.555
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers make the release safe, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
