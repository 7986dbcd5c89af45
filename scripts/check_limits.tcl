# Limits of the specification that the checks under scripts/ hold the routed design to

# Clock trees (ns)
# Insertion counts from the clk_fast port through the gate trio to every register and memory
# clock pin. Skew holds within each domain over the top and the four partitions together.
set insertion_limit 5.0
set skew_limit      0.6

# Arrival difference between clk_fast and clk_half or clk_quarter at every crossing register pair (ns)
set crossing_limit 0.5

# Standard cells over the partition's core less its memories (%)
# Below the window the outline is larger than the cells need.
set utilization_limit     52.0
set utilization_min_limit 51.5

# Channels between neighbouring partitions at the top (um)
set channel_limit 40.0
