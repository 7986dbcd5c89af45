# firenzo_sfs settings of the 200 MHz grade, sourced last by flow/top/settings.tcl

# Mean latency inside the grade's routed partition, from its final clock report
# (build/sfs_search_200/9_final.clocks.rpt), ns
set partition_latency {
  slow {clk_fast 0.798 clk_half 0.897 clk_quarter 0.578}
  fast {clk_fast 0.356 clk_half 0.396 clk_quarter 0.246}
}

# Shift hold
# Shift mode times the inputs against the mean clk_scan arrival. The flow takes that mean over the top's
# registers, while sign-off and the flat check take it over the partitions' flops too, which arrive
# earlier. With no lead, hop_data into a late u_hop.slot register missed hold by 23 ps in flat timing at
# the fast corner, and a 0.12 ns margin on every shift path left it 7 ps, so the flow sees the inputs
# about 0.11 ns kinder than flat timing does. The lead asks that of the inputs alone.
set shift_input_lead 0.12
