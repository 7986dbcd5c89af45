# Threshold ECO on the base's routed top (Specification, Threshold ECO): a metal-only change that turns
# hits off while lock_threshold is not positive, built from the base's spares
# The frozen table comes from the ECO stage, which lists the nets it rerouted (make fails while the
# committed copy differs).
include = ["signoff/firenzo_sfs.limits.toml", "signoff/firenzo_sfs_threshold.frozen.toml", "signoff/firenzo_sfs.common.toml", "signoff/firenzo_sfs.ring_1_4.toml"]
name = "firenzo_sfs_threshold"
design = "build/threshold/src/designs/firenzo_sfs.json"

# The same size of top as the base's, so the same room for the mutant proofs
patience = 8

# A copy of an ECO layout can be judged with -D layout=FOLDER
[vars]
layout = "build/threshold/layout"

# Equivalence is against the patched RTL, resynthesized with the released script
[files]
synth = "build/threshold/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/firenzo_sfs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firenzo_sfs.sdc"]

# The partitions are the base's, unchanged
[[macro]]
name = "sfs_search"
lef = "build/sfs_search_base/views/sfs_search.lef"
gds = "build/sfs_search_base/final.gds"
lib = { slow = "build/sfs_search_base/views/sfs_search_slow_1p08V_125C.lib", typical = "build/sfs_search_base/views/sfs_search_typ_1p20V_25C.lib", fast = "build/sfs_search_base/views/sfs_search_fast_1p32V_m40C.lib" }
report = "build/signoff/sfs_search_base/report.json"

# A metal-only change adds, removes, moves and resizes no cell, fill and decap included
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
