# Top level of the 200 MHz grade (Specification, Speed grade 200), built afresh from the overrun ECO's
# patched sources. The constraint file is the release's; each mode passes the grade's clk_fast period to
# it in CLK_FAST_PERIOD. The design file is generated from the ECO's by scripts/grade_design.py
# (make grade-designs).
include = ["signoff/firenzo_sfs_200.limits.toml", "signoff/firenzo_sfs.common.toml", "signoff/firenzo_sfs.ring_1_4.toml"]
design = "build/grade_200/designs/firenzo_sfs_200.json"

# The same RTL and bench as the overrun ECO's, so the same room for the mutant proofs
patience = 8

[files]
synth = "build/firenzo_sfs_200/synth.v"
def = "build/firenzo_sfs_200/final.def"
gds = "build/firenzo_sfs_200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/firenzo_sfs.sdc"]
vars = { CLK_FAST_PERIOD = "5.0" }

[[mode]]
name = "shift"
sdc = ["constraints/firenzo_sfs.sdc"]
vars = { CLK_FAST_PERIOD = "5.0" }

[[macro]]
name = "sfs_search"
lef = "build/sfs_search_200/views/sfs_search.lef"
gds = "build/sfs_search_200/final.gds"
lib = { slow = "build/sfs_search_200/views/sfs_search_slow_1p08V_125C.lib", typical = "build/sfs_search_200/views/sfs_search_typ_1p20V_25C.lib", fast = "build/sfs_search_200/views/sfs_search_fast_1p32V_m40C.lib" }
# The partition's own run is the grade's, which is not named after the module
report = "build/signoff/sfs_search_200/report.json"
