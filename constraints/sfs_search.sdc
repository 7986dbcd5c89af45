# sfs_search timing constraints, flow and functional mode

# Clock figures
# A speed grade passes its clk_fast period in CLK_FAST_PERIOD (the flow's environment, sign-off's mode
# variables). The divided clocks are then two and four fast periods, and each setup uncertainty is 3%
# of its period, rounded up to the picosecond. Without it the figures are the 180 MHz release's.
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

# Clocks
# The divided clocks are pulses from clock gates on the clk_fast trunk at the top. Their rising edges
# coincide with clk_fast edges and they are high for half a fast period.
set pulse_width    [expr {$fast_period / 2}]

create_clock -name clk_fast    -period $fast_period    -waveform [list 0 $pulse_width] [get_ports clk_fast]
create_clock -name clk_half    -period $half_period    -waveform [list 0 $pulse_width] [get_ports clk_half]
create_clock -name clk_quarter -period $quarter_period -waveform [list 0 $pulse_width] [get_ports clk_quarter]

# Setup uncertainty is 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup $fast_setup    [get_clocks clk_fast]
set_clock_uncertainty -setup $half_setup    [get_clocks clk_half]
set_clock_uncertainty -setup $quarter_setup [get_clocks clk_quarter]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_fast clk_half clk_quarter}]

# Crossings between the three clocks see the mismatch of the stubs from the gate trio to the pins and
# the derated delay of the trio cells at the top, which this level cannot time. We add 0.1 ns to each
# crossing on top of the capturing clock's own setup uncertainty and the 50 ps hold uncertainty.
set stub_margin 0.1
foreach {launch capture setup} [list \
    clk_fast    clk_half    $half_setup \
    clk_fast    clk_quarter $quarter_setup \
    clk_half    clk_fast    $fast_setup \
    clk_half    clk_quarter $quarter_setup \
    clk_quarter clk_fast    $fast_setup \
    clk_quarter clk_half    $half_setup] {
  set_clock_uncertainty -setup [expr {$setup + $stub_margin}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold  [expr {0.05 + $stub_margin}]  -from [get_clocks $launch] -to [get_clocks $capture]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drive and load
# The partition's timing views are written without drivers, since the model would count a driver
# into every arc and the top times its own cells at the pins. The views step sets partition_views.
if {![info exists ::partition_views]} {
  set_driving_cell -lib_cell sg13g2_slgcp_1 -pin GCLK [get_ports {clk_fast clk_half clk_quarter}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Samples
# They come straight from the die's north edge, just north of the partition. The top's 2.5 ns gets 0.25 ns
# for the edge wire and the top's port buffer, and 0.25 ns for the gap between the two levels' mean arrival.
# The samples must also hold in shift mode, which times them against the mean arrival of every
# register on clk_scan with 0.1 ns more hold uncertainty. Their registers sit late in the clk_fast
# tree, and with a hold budget of 0 two of them missed by up to 3 ps at the fast corner, so the
# samples may change 80 ps before this level's mean.
set sample_hold 0.08
set sample_ports [get_ports {sample_valid sample_i[*] sample_q[*] sample_dwell}]
set_input_delay {*}[at_mean_arrival clk_fast] -max 3.0 $sample_ports
set_input_delay {*}[at_mean_arrival clk_fast] -min [expr {-$sample_hold}] $sample_ports

# Quarter-rate interface
# Registered at both ends. The top keeps 15 ns of the period for its register and the repeated wire
# across the band, so the partition has 22.22 - 0.667 - 15 = 6.55 ns from its register to the pin
# (20.0 - 0.6 - 15 = 4.4 ns at 200 MHz).
set quarter_inputs [get_ports {window_valid window_bank window_freq[*] window_step[*] ref_chips[*]}]
set quarter_outputs [get_ports {dwell_start dwell_cancel dwell_bank window_ready ref_pass[*] peak_* sffi_* status[*]}]
set_input_delay  {*}[at_mean_arrival clk_quarter] -max 15.0 $quarter_inputs
set_input_delay  {*}[at_mean_arrival clk_quarter] -min 0.0  $quarter_inputs

# The outputs must also hold in shift mode, which times them against the mean arrival of every
# register on clk_scan with 0.1 ns more hold uncertainty. That mean lies up to 0.1 ns after the
# clk_quarter registers at the fast corner, so the outputs hold 0.2 ns past this level's mean.
set output_hold 0.2
set_output_delay {*}[at_mean_arrival clk_quarter] -max 15.0 $quarter_outputs
set_output_delay {*}[at_mean_arrival clk_quarter] -min [expr {-$output_hold}] $quarter_outputs

# The search does not read the beam number, so window_beam has no register to take a mean arrival
# from. With a reference pin the timer would count each of these ports as an unconstrained endpoint.
set_input_delay -clock clk_quarter -max 15.0 [get_ports {window_beam[*]}]
set_input_delay -clock clk_quarter -min 0.0  [get_ports {window_beam[*]}]

# Test ports
# In the flow test_mode and scan_en stay free and are timed on clk_fast, so that shift paths get hold
# repair and the enable gets a tree. The mode files hold them by case analysis.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}[at_mean_arrival clk_fast] -max 1.0 $test_inputs
set_input_delay  {*}[at_mean_arrival clk_fast] -min 0.0 $test_inputs
set_output_delay {*}[at_mean_arrival clk_fast] -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_fast] -min [expr {-$output_hold}] [get_ports {scan_out[*]}]

# Reset
# The delay of 0 only anchors rst_n to a clock, since the bound below takes the place of its
# recovery requirement.
set_input_delay {*}[at_mean_arrival clk_fast] 0.0 [get_ports rst_n]
# rst_n asserts asynchronously and is released through each domain's three-stage synchronizer, so
# it is bounded to one fast period from the port instead of a clocked requirement.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers make the release safe, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
