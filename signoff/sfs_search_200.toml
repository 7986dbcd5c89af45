# Search partition of the 200 MHz grade (Specification, Speed grade 200). The constraint files are the
# release's; each mode passes the grade's clk_fast period to them in CLK_FAST_PERIOD. The design file is
# generated from the release's by scripts/grade_design.py (make grade-designs).
include = ["signoff/sfs_search_200.limits.toml", "signoff/sfs_search.common.toml"]
design = "build/grade_200/designs/sfs_search_200.json"

[files]
synth = "build/sfs_search_200/synth.v"
def = "build/sfs_search_200/final.def"
gds = "build/sfs_search_200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfs_search_func.sdc"]
vars = { CLK_FAST_PERIOD = "5.0" }

[[mode]]
name = "shift"
sdc = ["constraints/sfs_search_shift.sdc"]
vars = { CLK_FAST_PERIOD = "5.0" }
