# 200 MHz speed grade (Specification, Speed grade 200): release 1.1's sources, constraint files and flow
# scripts with the grade's clock period and settings passed in, in build folders of their own. Each
# grade-search-STAGE and grade-top-STAGE target runs the released target of that name on the grade.

GRADE_PERIOD      := 5.0
GRADE_SEARCH      := $(BUILD)/sfs_search_200
GRADE_TOP         := $(BUILD)/firenzo_sfs_200
GRADE_WORK        := $(BUILD)/grade_200
GRADE_SEARCH_VARS := SEARCH=$(GRADE_SEARCH) SEARCH_FLOW_SDC=constraints/sfs_search_func.sdc SEARCH_SIGNOFF=sfs_search_200 \
                     SEARCH_GRADE=flow/grade_200/sfs_search.tcl SEARCH_GROUTE_FROM=6_shift

grade_make = CLK_FAST_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory $(GRADE_SEARCH_VARS) $(1)

# The grade drops into release 1.1's slot, so the top takes its pins from the released floorplan. The
# partition's pins, inside the top, are placed afresh: with the release's, the repair left the partition
# at 52.0% and 70 ps short in sign-off (runs/grade_200.rst). The released top's folder is named here,
# since the grade's own runs of make name another folder TOP_BUILD.
RELEASE_TOP := $(BUILD)/firenzo_sfs

$(GRADE_WORK)/firenzo_sfs_pins.tcl: $(RELEASE_TOP)/floorplan.odb scripts/pins_from_def.py
	@mkdir -p $(@D)
	python3 scripts/pins_from_def.py --def $(RELEASE_TOP)/floorplan.def --output $@

grade-search-%: FORCE
	$(call grade_make,search-$*)

# Design files of the grade, generated from the released ones; the top's from the overrun ECO's patched copy
GRADE_DESIGNS := $(BUILD)/grade_200/designs

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)/sfs_search_200.json $(GRADE_DESIGNS)/firenzo_sfs_200.json

$(GRADE_DESIGNS)/sfs_search_200.json: designs/sfs_search.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $< --period $(GRADE_PERIOD) --output $@

$(GRADE_DESIGNS)/firenzo_sfs_200.json: $(ECO_SRC)/stamp scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(ECO_SRC)/designs/firenzo_sfs.json --period $(GRADE_PERIOD) --output $@

# The top, from the overrun ECO's patched sources. Its flow times func as sign-off does, with test_mode
# and scan_en held at 0 (SIGNOFF_MODE=func); the shift stage times shift on clk_scan.
GRADE_TOP_VARS := $(GRADE_SEARCH_VARS) TOP_BUILD=$(GRADE_TOP) TOP_RTL='$$(ECO_RTL)' \
                  TOP_GRADE=flow/grade_200/firenzo_sfs.tcl TOP_SIGNOFF=firenzo_sfs_200 \
                  TOP_PINS=$(GRADE_WORK)/firenzo_sfs_pins.tcl

grade-top-%: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl FORCE
	SIGNOFF_MODE=func CLK_FAST_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory $(GRADE_TOP_VARS) top-$*

# Design checks on the grade's layouts: flat timing in both modes at both corners and in mode enable
# (shift with scan_en timed on clk_scan), the clock checks and the crossing arrival report, utilization, then the scan shift through every chain of both levels and
# the four-state reset check on the grade's RTL (the ECO's patched copy)

.PHONY: grade-checks grade-scan-shift grade-reset-x

grade-checks: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	CLK_FAST_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory $(GRADE_TOP_VARS) CHECKS=$(GRADE_WORK)/checks \
	  CHECK_MODES="func shift enable" checks

grade-scan-shift: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	CLK_FAST_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory $(GRADE_TOP_VARS) SHIFT=$(GRADE_WORK)/scan_shift scan-shift

grade-reset-x: $(ECO_SRC)/stamp
	@mkdir -p $(GRADE_WORK)/reset_x
	for seed in 1 2 3 4; do \
	  tools/reset_x.sh $(GRADE_WORK)/reset_x/seed$$seed $$seed $(ECO_SRC)/rtl $(GRADE_PERIOD) > $(GRADE_WORK)/reset_x/seed$$seed.log 2>&1 \
	    || { tail -5 $(GRADE_WORK)/reset_x/seed$$seed.log; exit 1; }; \
	  tail -1 $(GRADE_WORK)/reset_x/seed$$seed.log; \
	done

# Landing checks of the grade: lock, design and bench at 5.0 ns on both levels, the partition's flow
# through placement with its early sign-off, then its routed views and the top's placement with the
# top's early sign-off
.PHONY: ci-grade

ci-grade: $(ECO_SRC)/stamp grade-designs $(GRADE_WORK)/firenzo_sfs_pins.tcl
	signoff run signoff/sfs_search_200.toml --only lock,design,bench --out $(BUILD)/signoff/sfs_search_200.bench
	signoff run signoff/firenzo_sfs_200.toml --only lock,design,bench --out $(BUILD)/signoff/firenzo_sfs_200.bench
	$(MAKE) --no-print-directory grade-search-early
	$(MAKE) --no-print-directory grade-search-views
	$(MAKE) --no-print-directory grade-top-early

# Hand-off views of the grade in a folder of their own
GRADE_HANDOFF := $(BUILD)/handoff_200

.PHONY: grade-handoff

grade-handoff: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	CLK_FAST_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory $(GRADE_TOP_VARS) HANDOFF=$(GRADE_HANDOFF) \
	  HANDOFF_TOP=$(GRADE_TOP) HANDOFF_CHECKS=$(GRADE_WORK)/checks HANDOFF_CHECK_VARS=CHECKS=$(GRADE_WORK)/checks \
	  search-final search-views top-final handoff-files

# Both levels of the grade routed to GDS with the partition's views, and the design files, for make signoff
.PHONY: grade-layouts

grade-layouts: grade-designs
	$(MAKE) --no-print-directory grade-search-final grade-search-views grade-top-final

# Layout picture of the grade's routed top
doc/images/firenzo_sfs_200_routed.png: export IMAGE_NETS := 1
doc/images/firenzo_sfs_200_routed.png: $(GRADE_TOP)/final.odb scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(GRADE_SEARCH)/views/sfs_search.lef,$(GRADE_TOP)/final.def,$@,1600)
