# Limits of the specification that the checks under scripts/ hold the routed design to

# Clock trees (ns)
# Insertion counts from the clk_fast port through the gate trio to every register and memory
# clock pin. Skew holds within each domain over the top and the four partitions together.
set insertion_limit 5.0
set skew_limit      0.6

# Arrival difference between clk_fast and clk_half or clk_quarter at every crossing register pair (ns)
set crossing_limit 0.5

# Standard cells over the partition's core less its memories (%)
set utilization_limit 52.0
