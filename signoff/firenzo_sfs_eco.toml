# Overrun ECO on the released top (Overrun ECO). The frozen table comes from the ECO stage, which
# lists the cells it added and removed (make eco-final fails while the committed copy differs).
include = ["signoff/firenzo_sfs.limits.toml", "signoff/firenzo_sfs_eco.frozen.toml", "signoff/firenzo_sfs.common.toml", "signoff/firenzo_sfs.ring_1_4.toml"]
name = "firenzo_sfs-eco"
design = "build/eco/src/designs/firenzo_sfs.json"

# The top's mutant proofs model about 150,000 cells, and in release run 1.0 every survivor's proof ended
# undecided at its time-out. Eight times every time-out is meant to give that analysis and the other checks
# room at this size; in run mutants-patience the proofs' own CPU limit stayed at 20 s (runs/mutants_third.rst).
patience = 8

# A copy of an ECO layout can be judged with -D layout=FOLDER
[vars]
layout = "build/eco/layout"

# Equivalence is against the patched RTL, resynthesized with the released script
[files]
synth = "build/eco/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/firenzo_sfs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firenzo_sfs.sdc"]

[[macro]]
name = "sfs_search"
lef = "build/sfs_search/views/sfs_search.lef"
gds = "build/sfs_search/final.gds"
lib = { slow = "build/sfs_search/views/sfs_search_slow_1p08V_125C.lib", typical = "build/sfs_search/views/sfs_search_typ_1p20V_25C.lib", fast = "build/sfs_search/views/sfs_search_fast_1p32V_m40C.lib" }
