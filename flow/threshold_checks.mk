# Own checks and hand-off of the threshold ECO, on its routed top as threshold-layout leaves it

THRESHOLD_CHECKS := $(THRESHOLD_BUILD)/checks
THRESHOLD_PLAN   := $(THRESHOLD_DIR)/cell_plan.txt

.PHONY: threshold-spares threshold-spares-fault threshold-masks threshold-masks-fault threshold-checks \
        threshold-scan-shift threshold-reset-x threshold-handoff threshold-lef-fault

# Spares
# Used spares against the cell plan, the compare net's loads against the base's DEF, and every other
# spare against the base's spare list
THRESHOLD_SPARE_ENV = $(TOP_SPARE_ENV) SPARE_LIST=$(BASE_TOP)/spares.txt CELL_PLAN=$(THRESHOLD_PLAN) \
                      CHECK_BASE_DEF=$(BASE_TOP)/final.def

threshold-spares:
	@mkdir -p $(THRESHOLD_CHECKS)
	$(THRESHOLD_SPARE_ENV) CHECK_DB=$(THRESHOLD_LAYOUT)/final.odb CHECK_REPORT=$(THRESHOLD_CHECKS)/spares.rpt \
	  $(SPARE_CHECK) > $(THRESHOLD_CHECKS)/spares.log 2>&1 \
	  || { grep "FAIL\|rror" $(THRESHOLD_CHECKS)/spares.log | head -20; tail -1 $(THRESHOLD_CHECKS)/spares.log; exit 1; }
	@tail -1 $(THRESHOLD_CHECKS)/spares.rpt

# The check must fail on copies of the ECO's top whose nand2 of group r1c7 takes input B from
# threshold_nor_0_1, whose compare net keeps its load from the base (rebuffer12174/A), and whose
# xnor2 of group r1c6 has its unplanned input B open
THRESHOLD_FAULTS := $(THRESHOLD_CHECKS)/fault
threshold_fault  = CHECK_DB=$(THRESHOLD_LAYOUT)/final.odb FAULT=reconnect FAULT_PIN=$(2) FAULT_NET=$(3) \
                   FAULT_DB=$(THRESHOLD_FAULTS)/$(1).odb $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/spare_faults.tcl \
                   > $(THRESHOLD_FAULTS)/$(1)_make.log 2>&1 || { tail -5 $(THRESHOLD_FAULTS)/$(1)_make.log; exit 1; }
threshold_expect = if $(THRESHOLD_SPARE_ENV) CHECK_DB=$(THRESHOLD_FAULTS)/$(1).odb CHECK_REPORT=$(THRESHOLD_FAULTS)/$(1).rpt \
                     $(SPARE_CHECK) > $(THRESHOLD_FAULTS)/$(1).log 2>&1; then echo "check_spares passed the $(1) copy"; exit 1; fi; \
                   grep -qF "$(2)" $(THRESHOLD_FAULTS)/$(1).log || { tail -5 $(THRESHOLD_FAULTS)/$(1).log; exit 1; }; \
                   echo "check_spares failed the $(1) copy, as it must: $$(grep -m1 -F '$(2)' $(THRESHOLD_FAULTS)/$(1).log)"

threshold-spares-fault:
	@rm -rf $(THRESHOLD_FAULTS) && mkdir -p $(THRESHOLD_FAULTS)
	$(call threshold_fault,input_moved,spare_r1c7_nand2/B,threshold_nor_0_1)
	$(call threshold_fault,load_kept,rebuffer12174/A,_01776_)
	$(call threshold_fault,input_open,spare_r1c6_xnor2/B,)
	@$(call threshold_expect,input_moved,FAIL: pin B of spare_r1c7_nand2 is on threshold_nor_0_1)
	@$(call threshold_expect,load_kept,FAIL: load rebuffer12174/A of _01776_ was not moved to threshold_hit_gated_n)
	@$(call threshold_expect,input_open,FAIL: input B of spare_r1c6_xnor2 is not in the cell plan and not tied low)

# Masks
# The base top's GDS against the ECO's, layer by layer and cell by cell
MASK_LIST = $(or $(PYTHON_EXE),python3) scripts/mask_list.py --layers $(PLATFORM_DIR)/sg13g2.lyp

threshold-masks:
	@mkdir -p $(THRESHOLD_CHECKS)
	$(MASK_LIST) --base $(BASE_TOP)/final.gds --eco $(THRESHOLD_LAYOUT)/final.gds --out $(THRESHOLD_CHECKS)/mask_list.txt

# The list must fail on copies of the ECO's GDS with one contact added in the top cell, and with one
# Metal1 box added in the library's inverter
MASK_FAULTS := $(THRESHOLD_CHECKS)/fault_masks
GDS_FAULT    = $(or $(PYTHON_EXE),python3) scripts/gds_fault.py --input $(THRESHOLD_LAYOUT)/final.gds
mask_expect  = if $(MASK_LIST) --base $(BASE_TOP)/final.gds --eco $(MASK_FAULTS)/$(1).gds --out $(MASK_FAULTS)/$(1).txt \
                 > $(MASK_FAULTS)/$(1).log 2>&1; then echo "mask_list passed the $(1) copy"; exit 1; fi; \
               grep -qF "$(2)" $(MASK_FAULTS)/$(1).log || { cat $(MASK_FAULTS)/$(1).log; exit 1; }; \
               echo "mask_list failed the $(1) copy, as it must: $$(grep -m1 -F '$(2)' $(MASK_FAULTS)/$(1).log)"

threshold-masks-fault:
	@rm -rf $(MASK_FAULTS) && mkdir -p $(MASK_FAULTS)
	$(GDS_FAULT) --output $(MASK_FAULTS)/contact_added.gds --layer 6/0 --box 100,100,100.16,100.16
	$(GDS_FAULT) --output $(MASK_FAULTS)/inverter_changed.gds --layer 8/0 --box 0,0,0.2,0.2 --cell sg13g2_inv_1
	@$(call mask_expect,contact_added,FAIL: Cont.drawing (6/0) differs in firenzo_sfs)
	@$(call mask_expect,inverter_changed,FAIL: Metal1.drawing (8/0) differs in the library or macro cell sg13g2_inv_1)

# Parasitics and views of the ECO's top, keyed on its database. The released checks and hand-off
# make them for the released and overrun tops alone.
$(THRESHOLD_LAYOUT)/spef/firenzo_sfs.key: FORCE
	$(call content_key,$(THRESHOLD_LAYOUT)/final.odb scripts/write_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(THRESHOLD_LAYOUT)/spef/firenzo_sfs.spef: $(THRESHOLD_LAYOUT)/spef/firenzo_sfs.key
	PLATFORM_DIR=$(PLATFORM_DIR) SPEF_DB=$(THRESHOLD_LAYOUT)/final.odb SPEF_OUT=$@ \
	  $(call layout_stage,scripts/write_spef.tcl,$(THRESHOLD_LAYOUT)/spef/write_spef.log)

$(THRESHOLD_LAYOUT)/views.key: $(THRESHOLD_LAYOUT)/final.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_DIR)/views.tcl $(SEARCH_LIBS) FORCE
	$(call content_key,$^)

$(THRESHOLD_LAYOUT)/views/firenzo_sfs_%.lib: $(THRESHOLD_LAYOUT)/views.key
	$(TOP_ENV) INPUT_DB=$(THRESHOLD_LAYOUT)/final.odb VIEW_CORNER=$* VIEW_DIR=$(THRESHOLD_LAYOUT)/views \
	  PARTITION_VIEWS=$(SEARCH_VIEWS) $(call layout_stage,$(TOP_DIR)/views.tcl,$(THRESHOLD_LAYOUT)/views_$*.log)

$(THRESHOLD_LAYOUT)/views/firenzo_sfs.lef: $(THRESHOLD_LAYOUT)/views/firenzo_sfs_slow_1p08V_125C.lib ;

# Design checks
# Flat timing in func, shift and enable at both corners, the clock checks with the crossing arrival
# report, and the spares. Every part runs.
THRESHOLD_CHECK_VARS = CHECK_TOP=$(THRESHOLD_LAYOUT) CHECKS=$(THRESHOLD_CHECKS)

threshold-checks: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	@status=0; \
	$(MAKE) --no-print-directory $(BASE_TOP_VARS) $(THRESHOLD_CHECK_VARS) CHECK_MODES="func shift enable" checks || status=1; \
	$(MAKE) --no-print-directory threshold-spares || status=1; \
	exit $$status

# Scan shift through every chain of the ECO's top with the base's partition. The ECO leaves the
# chains alone, so the base's stitching log gives them.
threshold-scan-shift: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory $(BASE_TOP_VARS) SCAN_TOP=$(THRESHOLD_LAYOUT) SCAN_TOP_LOG=$(BASE_TOP)/place.log \
	  SHIFT=$(THRESHOLD_CHECKS)/scan_shift scan-shift-top

# Four-state reset check on the patched RTL
threshold-reset-x: $(THRESHOLD_SRC)/stamp
	$(call reset_x_seeds,$(THRESHOLD_CHECKS)/reset_x,$(THRESHOLD_SRC)/rtl)

# Hand-off
# The base's partition and the ECO's top, with the top's enable constraints too, the spare lists, the
# cell plan's spares, the changed nets and the mask list. The ECO keeps the top's abstract, so its LEF
# must be the base's. The database that the ECO reads back from its DEF lists the power pins first,
# so the two are compared with their pins in any order.
THRESHOLD_HANDOFF := $(BUILD)/handoff_threshold
THRESHOLD_TOP_OUT := $(THRESHOLD_HANDOFF)/firenzo_sfs
LEF_COMPARE        = python3 scripts/compare_lef.py

threshold-handoff: $(ECO_SRC)/stamp $(GRADE_WORK)/firenzo_sfs_pins.tcl
	$(MAKE) --no-print-directory base-handoff
	$(MAKE) --no-print-directory threshold-layout
	$(MAKE) --no-print-directory threshold-masks
	rm -rf $(THRESHOLD_HANDOFF)
	$(MAKE) --no-print-directory $(BASE_TOP_VARS) HANDOFF=$(THRESHOLD_HANDOFF) HANDOFF_TOP=$(THRESHOLD_LAYOUT) \
	  HANDOFF_CHECKS=$(THRESHOLD_CHECKS) HANDOFF_CHECK_VARS="$(THRESHOLD_CHECK_VARS)" \
	  search-final search-views handoff-files $(THRESHOLD_TOP_OUT)/firenzo_sfs_enable.sdc
	$(LEF_COMPARE) $(THRESHOLD_TOP_OUT)/firenzo_sfs.lef $(BASE_HANDOFF)/firenzo_sfs/firenzo_sfs.lef
	cp $(BASE_SEARCH)/spares.txt $(THRESHOLD_HANDOFF)/sfs_search/sfs_search_spares.txt
	cp $(BASE_TOP)/spares.txt $(THRESHOLD_TOP_OUT)/firenzo_sfs_spares.txt
	{ echo "# instance, function and pins of each used spare, and the compare net whose loads moved (gate row)"; \
	  grep -v "^#" $(THRESHOLD_PLAN); } > $(THRESHOLD_TOP_OUT)/firenzo_sfs_spares_used.txt
	{ echo "# net, pin count, and what changed (pins and so wires, or wires alone for a neighbour the router moved)"; \
	  awk '{ print $$1, $$2, "pins" }' $(THRESHOLD_LAYOUT)/changed_nets.txt; \
	  awk '{ print $$1, "-", "wires" }' $(THRESHOLD_LAYOUT)/moved_nets.txt; } > $(THRESHOLD_TOP_OUT)/firenzo_sfs_nets_changed.txt
	cp $(THRESHOLD_CHECKS)/mask_list.txt $(THRESHOLD_TOP_OUT)/firenzo_sfs_mask_list.txt
	cd $(THRESHOLD_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# The comparison must fail on a copy of a top's abstract (the ECO's, or LEF_FAULT_TOP's) with the
# clk_fast pin 10 nm to the right
LEF_FAULT_TOP ?= $(THRESHOLD_LAYOUT)
LEF_FAULTS    ?= $(THRESHOLD_CHECKS)/fault_lef

.PHONY: lef-fault

threshold-lef-fault: lef-fault

lef-fault:
	@rm -rf $(LEF_FAULTS) && mkdir -p $(LEF_FAULTS)
	awk '$$1 == "PIN" && $$2 == "clk_fast" { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.01; $$4 += 0.01; pin = 0; moved = 1 } \
	  { print } END { if (!moved) exit 1 }' $(LEF_FAULT_TOP)/views/firenzo_sfs.lef > $(LEF_FAULTS)/clk_fast_moved.lef
	@if $(LEF_COMPARE) $(LEF_FAULT_FLAGS) $(LEF_FAULTS)/clk_fast_moved.lef $(BASE_HANDOFF)/firenzo_sfs/firenzo_sfs.lef \
	    > $(LEF_FAULTS)/compare.log 2>&1; then \
	  echo "compare_lef passed an abstract with clk_fast moved"; exit 1; fi
	@grep -q "^FAIL: pin clk_fast differs" $(LEF_FAULTS)/compare.log || { cat $(LEF_FAULTS)/compare.log; exit 1; }
	@echo "compare_lef failed the abstract with clk_fast moved, as it must: $$(grep -m1 '^FAIL' $(LEF_FAULTS)/compare.log)"
