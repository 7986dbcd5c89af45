# firenzo_sfs settings of the 200 MHz grade, sourced last by flow/top/settings.tcl

# Mean latency inside the grade's routed partition, from its final clock report
# (build/sfs_search_200/9_final.clocks.rpt), ns
set partition_latency {
  slow {clk_fast 0.798 clk_half 0.897 clk_quarter 0.578}
  fast {clk_fast 0.356 clk_half 0.396 clk_quarter 0.246}
}
