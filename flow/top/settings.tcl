# Floorplan settings of firenzo_sfs (um)

# Die and core
# The die width follows the partition row: four partitions, three channels and a side strip at
# each end for the ring ports' wires.
set die_height 1120.0
set side_margin 19.0
set core_margin_x 4.8
set core_margin_y 3.78

# Partition row
set partition_master sfs_search
set partition_count 4
# 83 Metal2 tracks, within the 40 um that the specification allows
set channel_width 39.84
set north_margin 20.0
set partition_halo 4.8
# u_search2 and u_search3 are mirrored, so that every partition's south pins
# face the hub between the memories and the two memories fall between pin spans.
set partition_mirrored {0 0 1 1}

# Top memories
set memory_master RM_IHPSG13_1P_256x64_c2_bm_bist
set memory_halo 10.0

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set strap_m5_width 1.2
set strap_m5_pitch 52.92
set strap_m5_offset 20.0
# TopMetal1 pairs are the only supply path from the band up through the channels to the
# TopMetal2 straps over the partitions. Their pitch divides the partition row's period, so that
# every channel holds one pair at its centre.
set strap_tm1_width 2.2
set strap_tm1_spacing 10.0
set strap_tm1_per_period 24
set strap_tm2_width 4.0
set strap_tm2_pitch 50.4
set strap_tm2_offset 10.0
set memory_m5_width 2.0
set memory_m5_pitch 39.6
set memory_m5_offset 8.0

# Track budget
set budget_layers {Metal3 Metal5}
set budget_through_share 0.5

# Routing
# The top's signals reach TopMetal1, which runs north-south only. The adjustments are the
# partition's, and TopMetal1 keeps room for the supply straps.
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Placement
set place_density 0.60
set setup_margin 0.0
# Repair keeps every net's slew under 0.6 ns, well inside the kit's limits. The flow reads nominal
# wire capacitance while sign-off's slow corner adds 12%, which a slow net of the 2.8 mm enable
# wires to the gate trios turns into 0.36 ns of lost setup.
set flow_max_slew 0.6
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
                    sg13g2_fill_* sg13g2_decap_*}

# Scan
# Hold margin of the repair in shift, and the extra hold asked of the inputs there
set shift_hold_margin 0.05
set shift_input_lead 0.0
# The top's flops form chains 16 to 19. Their clocks start at the centre trio and the ring mux.
set scan_chains 4
set scan_first_port 16
set ring_clock_source *u_ring_mux*
set scan_clock_order [list *gen_trio*4*u_fast* *gen_trio*4*u_half* *gen_trio*4*u_quarter* $ring_clock_source]
set scan_band 20.0
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi
set scan_buffer sg13g2_buf_2

# Speed grade
# A grade names its settings file in TOP_GRADE. It follows these settings and changes only what the
# grade sets differently, so that without it the release is built as it was.
if {[info exists ::env(TOP_GRADE)]} {
  source $::env(TOP_GRADE)
}
