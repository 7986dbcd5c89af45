# Floorplan settings of firenzo_sfs (um)

# Die and core
set die_width 5600.0
set die_height 1120.0
set core_margin_x 4.8
set core_margin_y 3.78

# Partition row
set partition_master sfs_search
set partition_count 4
set channel_width 40.32
set north_margin 20.0
set partition_halo 4.8
# u_search2 and u_search3 are mirrored, so that every partition's south pins
# face the hub between the memories and the two memories fall between pin spans.
set partition_mirrored {0 0 1 1}

# Top memories
set memory_master RM_IHPSG13_1P_256x64_c2_bm_bist
set memory_halo 10.0

# Provisional partition abstract, from the planned outline
set abstract_width 1360.0
set abstract_height 840.0
set abstract_pin_layer Metal4
set abstract_pin_width 0.3
set abstract_pin_depth 0.6
set abstract_south_span {740.0 1340.0}
set abstract_north_span {630.0 730.0}
set abstract_supply_layer TopMetal1
set abstract_supply_width 2.2
set abstract_supply_pitch 75.6
set abstract_supply_offset 13.6

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# Power grid
set rail_width 0.44
set strap_m5_width 1.2
set strap_m5_pitch 52.92
set strap_m5_offset 20.0
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set strap_tm2_width 4.0
set strap_tm2_pitch 50.4
set strap_tm2_offset 10.0
set memory_m5_width 2.0
set memory_m5_pitch 39.6
set memory_m5_offset 8.0

# Track budget
set budget_layers {Metal3 Metal5}
set budget_through_share 0.5

# Placement
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
                    sg13g2_fill_* sg13g2_decap_*}
