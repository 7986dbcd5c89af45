# ECO-ready base (Specification, ECO-ready base): release 1.1's function at 180 MHz laid out afresh in
# release 1.1's outline and pins, with spare cells and decoupling cells, in build folders of its own.
# Each base-search-STAGE and base-top-STAGE target runs the released target of that name on the base.

BASE_SEARCH := $(BUILD)/sfs_search_base
BASE_TOP    := $(BUILD)/firenzo_sfs_base
BASE_WORK   := $(BUILD)/base
BASE_SEARCH_VARS := SEARCH=$(BASE_SEARCH) SEARCH_FLOW_SDC=constraints/sfs_search_func.sdc SEARCH_SIGNOFF=sfs_search_base \
                    SEARCH_GRADE=flow/base/sfs_search.tcl SEARCH_GROUTE_FROM=6_shift SEARCH_SPARES=1 GDS_STAMPS=0

base-search-%: FORCE
	$(MAKE) --no-print-directory $(BASE_SEARCH_VARS) search-$*

# The top, from the overrun ECO's patched sources, with the release's pins (as the grade takes them).
# Its flow times func with test_mode and scan_en held at 0, and the shift stage times shift on clk_scan.
BASE_TOP_VARS := $(BASE_SEARCH_VARS) TOP_BUILD=$(BASE_TOP) TOP_RTL='$$(ECO_RTL)' \
                 TOP_GRADE=flow/base/firenzo_sfs.tcl TOP_SIGNOFF=firenzo_sfs_base TOP_SPARES=1 \
                 TOP_PINS=$(GRADE_WORK)/firenzo_sfs_pins.tcl

base-top-%: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl FORCE
	SIGNOFF_MODE=func $(MAKE) --no-print-directory $(BASE_TOP_VARS) top-$*

# Both levels routed to GDS with the partition's views, for make signoff
.PHONY: base-layouts base-spares base-spares-fault base-floorplan base-floorplan-fault base-checks base-scan-shift \
        base-reset-x base-handoff ci-base

base-layouts: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory base-search-final base-search-views base-top-final

# Spare groups of both levels against their spare lists and plans. The layouts are read as they stand.
BASE_CHECKS := $(BASE_WORK)/checks
SPARE_CHECK  = $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/check_spares.tcl
SEARCH_SPARE_ENV = FLOW_GRADE=flow/base/sfs_search.tcl CHECK_SETTINGS=$(SEARCH_FLOW)/config.tcl
TOP_SPARE_ENV    = TOP_GRADE=flow/base/firenzo_sfs.tcl CHECK_SETTINGS=$(TOP_SETTINGS)

base-spares:
	@mkdir -p $(BASE_CHECKS)
	$(SEARCH_SPARE_ENV) CHECK_DB=$(BASE_SEARCH)/final.odb SPARE_LIST=$(BASE_SEARCH)/spares.txt \
	  CHECK_REPORT=$(BASE_CHECKS)/spares_sfs_search.rpt $(SPARE_CHECK) > $(BASE_CHECKS)/spares_sfs_search.log 2>&1 \
	  || { grep "FAIL\|rror" $(BASE_CHECKS)/spares_sfs_search.log | head -20; exit 1; }
	@tail -1 $(BASE_CHECKS)/spares_sfs_search.rpt
	$(TOP_SPARE_ENV) CHECK_DB=$(BASE_TOP)/final.odb SPARE_LIST=$(BASE_TOP)/spares.txt \
	  CHECK_REPORT=$(BASE_CHECKS)/spares_firenzo_sfs.rpt $(SPARE_CHECK) > $(BASE_CHECKS)/spares_firenzo_sfs.log 2>&1 \
	  || { grep "FAIL\|rror" $(BASE_CHECKS)/spares_firenzo_sfs.log | head -20; exit 1; }
	@tail -1 $(BASE_CHECKS)/spares_firenzo_sfs.rpt

# The check must fail on a partition whose nand2 spare of group r0c0 is unplaced, whose nor2 spare of
# r0c1 has an open input, and whose group r1c1 is gone, once with the spare list kept and once with
# the group struck from it too
SPARE_FAULTS := $(BASE_CHECKS)/fault
spare_fault   = $(SEARCH_SPARE_ENV) CHECK_DB=$(BASE_SEARCH)/final.odb FAULT=$(1) FAULT_GROUP=$(2) \
                FAULT_DB=$(SPARE_FAULTS)/$(1).odb $(OPENROAD_EXE) -exit scripts/spare_faults.tcl > $(SPARE_FAULTS)/$(1)_make.log 2>&1 \
                || { tail -5 $(SPARE_FAULTS)/$(1)_make.log; exit 1; }
spare_expect  = if $(SEARCH_SPARE_ENV) CHECK_DB=$(SPARE_FAULTS)/$(1).odb SPARE_LIST=$(2) CHECK_REPORT=$(SPARE_FAULTS)/$(1).rpt \
                  $(SPARE_CHECK) > $(SPARE_FAULTS)/$(1).log 2>&1; then echo "check_spares passed the $(1) copy"; exit 1; fi; \
                grep -q "$(3)" $(SPARE_FAULTS)/$(1).log || { tail -5 $(SPARE_FAULTS)/$(1).log; exit 1; }; \
                echo "check_spares failed the $(1) copy, as it must: $$(grep -m1 '$(3)' $(SPARE_FAULTS)/$(1).log)"

base-spares-fault:
	@rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	$(call spare_fault,unplaced,r0c0)
	$(call spare_fault,open_input,r0c1)
	$(call spare_fault,group_removed,r1c1)
	grep -v "^r1c1 " $(BASE_SEARCH)/spares.txt > $(SPARE_FAULTS)/spares_without_r1c1.txt
	@$(call spare_expect,unplaced,$(BASE_SEARCH)/spares.txt,FAIL: spare_r0c0_nand2 is not placed)
	@$(call spare_expect,open_input,$(BASE_SEARCH)/spares.txt,FAIL: input B of spare_r0c1_nor2 is not tied low)
	@$(call spare_expect,group_removed,$(BASE_SEARCH)/spares.txt,FAIL: spare_r1c1_flop0 is missing)
	cp $(SPARE_FAULTS)/group_removed.odb $(SPARE_FAULTS)/group_struck.odb
	@$(call spare_expect,group_struck,$(SPARE_FAULTS)/spares_without_r1c1.txt,over the planned)

# The base keeps release 1.1's die, core, memory and partition places and the top's every signal pin.
# The partition's pins lie inside the top and are placed afresh, as the grade's are.
FLOORPLAN_COMPARE = python3 scripts/compare_floorplan.py
SEARCH_MEMORIES  := $(SEARCH_MACROS)

base-floorplan:
	@mkdir -p $(BASE_CHECKS)
	$(FLOORPLAN_COMPARE) --reference $(SEARCH)/final.def --layout $(BASE_SEARCH)/final.def --macros $(SEARCH_MEMORIES) \
	  --core-rows --no-pins --report $(BASE_CHECKS)/floorplan_sfs_search.rpt | tail -1
	$(FLOORPLAN_COMPARE) --reference $(TOP_BUILD)/floorplan.def --layout $(BASE_TOP)/final.def --macros sfs_search $(TOP_MEMORY) \
	  --core-rows --report $(BASE_CHECKS)/floorplan_firenzo_sfs.rpt | tail -1

# The comparison must fail on a copy of the base top with clk_ring moved by one database unit
base-floorplan-fault:
	@mkdir -p $(BASE_CHECKS)/fault_floorplan
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$2 == "clk_ring" { ring = 1 } \
	  ring && /(PLACED|FIXED) \(/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 1; break }; ring = 0; moved = 1 } \
	  { print } END { if (!moved) exit 1 }' $(BASE_TOP)/final.def > $(BASE_CHECKS)/fault_floorplan/clk_ring_moved.def
	@if $(FLOORPLAN_COMPARE) --reference $(TOP_BUILD)/floorplan.def --layout $(BASE_CHECKS)/fault_floorplan/clk_ring_moved.def \
	    --macros sfs_search $(TOP_MEMORY) --report $(BASE_CHECKS)/fault_floorplan/clk_ring_moved.rpt > /dev/null; then \
	  echo "compare_floorplan passed a top with clk_ring moved"; exit 1; fi
	@grep -q "^FAIL: pin clk_ring placed" $(BASE_CHECKS)/fault_floorplan/clk_ring_moved.rpt \
	  || { cat $(BASE_CHECKS)/fault_floorplan/clk_ring_moved.rpt; exit 1; }
	@echo "compare_floorplan failed the top with clk_ring moved, as it must"

# Design checks on the base's layouts: flat timing in func, shift and enable at both corners, the clock
# checks and the crossing arrival report, utilization with the spares in, the floorplan, and the spares
base-checks: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	@status=0; \
	$(MAKE) --no-print-directory $(BASE_TOP_VARS) CHECKS=$(BASE_CHECKS) CHECK_MODES="func shift enable" checks || status=1; \
	$(MAKE) --no-print-directory base-floorplan || status=1; \
	$(MAKE) --no-print-directory base-spares || status=1; \
	exit $$status

# Scan shift through every chain of both levels, spares in, and the four-state reset check on the
# base's RTL (the overrun ECO's patched copy), which says nothing about the spares
base-scan-shift: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory $(BASE_TOP_VARS) SHIFT=$(BASE_WORK)/scan_shift scan-shift

# $(call reset_x_seeds,OUT_DIR,RTL_DIR): the four-state reset check from each of four starts of the divider
define reset_x_seeds
	@mkdir -p $(1)
	for seed in 1 2 3 4; do \
	  tools/reset_x.sh $(1)/seed$$seed $$seed $(2) > $(1)/seed$$seed.log 2>&1 \
	    || { tail -5 $(1)/seed$$seed.log; exit 1; }; \
	  tail -1 $(1)/seed$$seed.log; \
	done
endef

base-reset-x: $(ECO_SRC)/stamp
	$(call reset_x_seeds,$(BASE_WORK)/reset_x,$(ECO_SRC)/rtl)

# Hand-off views of the base in a folder of their own, with each level's spare list
BASE_HANDOFF := $(BUILD)/handoff_base

base-handoff: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory $(BASE_TOP_VARS) HANDOFF=$(BASE_HANDOFF) HANDOFF_TOP=$(BASE_TOP) \
	  HANDOFF_CHECKS=$(BASE_CHECKS) HANDOFF_CHECK_VARS=CHECKS=$(BASE_CHECKS) \
	  search-final search-views top-final handoff-files
	cp $(BASE_SEARCH)/spares.txt $(BASE_HANDOFF)/sfs_search/sfs_search_spares.txt
	cp $(BASE_TOP)/spares.txt $(BASE_HANDOFF)/firenzo_sfs/firenzo_sfs_spares.txt
	cd $(BASE_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# Landing checks of the base: the partition's flow through placement with its early sign-off, then its
# routed views and the top's placement with the top's early sign-off
ci-base: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory base-search-early
	$(MAKE) --no-print-directory base-search-views
	$(MAKE) --no-print-directory base-top-early

# Layout picture of the base's routed top
doc/images/firenzo_sfs_base_routed.png: export IMAGE_NETS := 1
doc/images/firenzo_sfs_base_routed.png: $(BASE_TOP)/final.odb scripts/layout_image.tcl
	$(call layout_image,$(KIT_LEF) $(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(BASE_SEARCH)/views/sfs_search.lef,$(BASE_TOP)/final.def,$@,1600)
