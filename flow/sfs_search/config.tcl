# sfs_search layout settings

set design      sfs_search
set dwell_bank  RM_IHPSG13_1P_512x32_c2_bm_bist
set accumulator RM_IHPSG13_2P_512x32_c2_bm_bist
set macros      [list $dwell_bank $accumulator]

# Floorplan
# The height follows the strip of four partitions. The width is sized from the synthesized cells so
# that the final cells fill 51.75% of the core less the macros, the middle of the 51.5% to 52% that
# the routed partition must reach. Each flop grows by 14.5 um2 as a scan flop (sdfrbpq_1 against
# dfrbpq_1). The tree, repairs, hold buffers, ties and diodes then add 10.0%, as measured on the
# routed partition at 3a611cf (362,570 um2 of final cells from 284,883 um2 synthesized and 3,085
# flops). The width steps by one site, since a coarser step moves the utilization by more than the
# window allows.
set die_height          840.0
set core_margin_x       3.84
set core_margin_y       3.78
set target_util         0.5175
set scan_area_per_flop  14.5
set layout_growth       0.100
set width_step          0.48
set macro_halo          20.0
set accumulator_channel 60.0

# Pins
# The south pins keep to a span at the east end. The top puts its memories under the partitions'
# west parts, which needs a span of at most the partition width less 764 um.
set north_pins {sample_valid sample_i[*] sample_q[*] sample_dwell}
set south_span        600.0
set south_east_margin 10.0
set clock_pins {clk_fast clk_half clk_quarter}
set pin_layer_vertical {Metal2 Metal4}
set pin_layer_horizontal Metal3

# Routing
# Metal1 stays inside the cells. Metal2 is the crowded layer at the memories' pins, so the global
# router keeps more of it in reserve.
set min_signal_layer Metal2
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan
set scan_chains      4
set scan_clock_order {clk_fast clk_half clk_quarter}
set scan_band        40.0
set lockup_latch     sg13g2_dllrq_1
set tie_high         sg13g2_tiehi
set scan_buffer      sg13g2_buf_2

# Placement
set place_density 0.60
set setup_margin  0.0

# Clock trees
# IHP's fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger. The skew bound
# keeps room within the 0.5 ns allowed between clk_fast and a divided clock at crossing registers.
set tree_clocks       {clk_fast clk_half clk_quarter}
set tree_cluster_size 8
set tree_max_skew     0.25
set tree_max_slew     0.25
set tree_buffer       sg13g2_buf_8

# Timing repair
# The memories' input hold needs this margin over the estimate to survive extraction
set hold_margin 0.1
# A flow that repairs shift hold in a stage of its own (a speed grade) gives the shift paths less, since
# they reach no memory and the shift mode's hold uncertainty already holds the 0.1 ns stub margin
set shift_hold_margin 0.03

# Routing repair and fill
set antenna_diode  sg13g2_antennanp
set antenna_margin 30
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Reports
set corner_names    {slow fast}
set crossing_clocks {clk_fast clk_half clk_half clk_fast clk_fast clk_quarter clk_quarter clk_fast}

# Speed grade
# A grade names its settings file in FLOW_GRADE. It follows these settings and changes only what the
# grade sets differently, so that without it the release is built as it was.
if {[info exists ::env(FLOW_GRADE)]} {
  source $::env(FLOW_GRADE)
}
