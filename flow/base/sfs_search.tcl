# sfs_search settings of the ECO-ready base, sourced after flow/sfs_search/config.tcl

# Floorplan
# Release 1.1's outline, given rather than sized from synthesis
set given_core_width 1396.80

# Spare groups
# Each group is two rows of cells with a free site on both sides of every cell, which only a one-site
# filler can take. The grid spans the standard-cell area, and a point that falls within a memory's
# halo or the south pin strip moves to the nearest free rows.
set spare_cells {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf sg13g2_buf_2
  mux2 sg13g2_mux2_1 xnor2 sg13g2_xnor2_1 aoi22 sg13g2_a22oi_1 oai21 sg13g2_o21ai_1
}
set spare_tie_low  sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_scan_enable scan_en
set spare_columns 3
set spare_rows    2
set spare_clocks  {clk_fast clk_half clk_quarter}
# The partition's interface with the top runs on clk_quarter, so the groups nearest u_ctl and the
# south pins take it whatever their neighbours use
set spare_quarter_clock  clk_quarter
set spare_quarter_module u_ctl
set spare_keep_out 20.0
# Every register and memory pin has each kind of spare within this Manhattan distance: half of each
# pitch (452 and 394 um) and the keep-out on both axes give 463 um to the farthest corner of the core,
# and a window's shift from its grid point (under 30 um) and the group's own extent add the rest.
set spare_reach 520.0

# Fill
# Decoupling cells first, then plain fill. The routed hold repair refills with the kit's spacer
# cells, which are this list.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_fill {sg13g2_decap_4 {sg13g2_fill_4} sg13g2_decap_8 {sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}}

# Timing repair
set setup_repair_failing_only 1
# The routed repair gives back area on paths with setup slack, which pays for the spares (runs/base.rst)
set routed_area_recovery 0.3
