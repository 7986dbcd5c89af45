# firenzo_sfs settings of the ECO-ready base, sourced last by flow/top/settings.tcl

# Mean latency inside the base's routed partition, from its final clock report
# (build/sfs_search_base/9_final.clocks.rpt), ns
set partition_latency {
  slow {clk_fast 0.769 clk_half 0.854 clk_quarter 0.633}
  fast {clk_fast 0.349 clk_half 0.372 clk_quarter 0.271}
}

# Shift hold
# The grade's lead for the inputs in shift, for the same reason (flow/grade_200/firenzo_sfs.tcl)
set shift_input_lead 0.12

# Spare groups
# A regular grid over the band below the partition row, clear of its pin strip. The band holds the
# loop, sequencer, report and ring logic from end to end, so the grid is even along it.
set spare_cells {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf sg13g2_buf_2
  mux2 sg13g2_mux2_1 xnor2 sg13g2_xnor2_1 aoi22 sg13g2_a22oi_1 oai21 sg13g2_o21ai_1
}
set spare_tie_low  sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_scan_enable scan_en
set spare_columns 12
set spare_rows    2
set spare_keep_out 20.0
# Half of each pitch (477 and 106 um) and the keep-out on both axes give 331 um to the band's farthest
# corner, and a window's shift from its grid point (up to 64 um beside a memory) and the group's own
# extent add the rest
set spare_reach 420.0
set spare_clock_names [list [lindex $scan_clock_order 0] clk_fast [lindex $scan_clock_order 1] clk_half \
  [lindex $scan_clock_order 2] clk_quarter [lindex $scan_clock_order 3] clk_ring]

# Fill
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_fill {sg13g2_decap_4 {sg13g2_fill_4} sg13g2_decap_8 {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}}

# Timing repair
set setup_repair_failing_only 1
